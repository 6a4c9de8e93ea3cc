# Holds a placed level and the flow's settings to the floorplan and scan targets.
# Environment: CHECK_LEVEL (tile or engine), CHECK_DEF, CHECK_TECH_LEF, CHECK_LEFS.

set level $::env(CHECK_LEVEL)
set failures 0
set passes 0

proc verdict {ok what} {
    if {$ok} {
        incr ::passes
        puts "pass  $what"
    } else {
        incr ::failures
        puts "FAIL  $what"
    }
}

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# OUTLINE
set grid 8.64
set sides [expr {$level eq "tile" ? [list width $die_width height $die_height] : {}}]
foreach {name value} $sides {
    set steps [expr {$value / $grid}]
    verdict [expr {abs($steps - round($steps)) < 1e-6}] [format "%s %.3f um is a multiple of %.2f um" $name $value $grid]
}

# UTILIZATION
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {$level eq "engine" && [$master getName] eq "wmr_tile"} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
verdict [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"

# PINS BY EDGE
proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    return [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
}

proc pin_layer {bterm} {
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

# CLOCK SOURCE
# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return none }
        set cell [[$driver getMaster] getName]
        if {[string match "ICG*" $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "$cell"
        }
    }
    return none
}

# SCAN CHAINS
# A chain runs from scan_in[j] through scan flops to scan_out[j]. Repair may put buffers or
# inverter pairs between a QN and the next SI, so each link is searched through those cells, up
# to 16 deep: the mirroring revision's chain 25 reaches its scan_out through 7 buffers across
# the spine.
proc chain_link {net output} {
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 16} {incr depth} {
        set following {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            if {[$output getNet] eq $current} {
                return end
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[string match "SDFH*" $cell] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB|INV)} $cell]} {
                    set driven [[$inst findITerm Y] getNet]
                    if {$driven ne "NULL"} { lappend following $driven }
                }
            }
        }
        set frontier $following
    }
    return ""
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        return [list -1 {}]
    }
    set net [$input getNet]
    set flops 0
    set clocks {}
    set visited [dict create]
    while {1} {
        set next [chain_link $net $output]
        if {$next eq "end"} {
            return [list $flops [lsort -unique $clocks]]
        }
        if {$next eq "" || [dict exists $visited [$next getName]]} {
            puts "info  chain $index breaks after $flops flops at net [$net getName]"
            return [list -1 {}]
        }
        dict set visited [$next getName] 1
        incr flops
        lappend clocks [clock_port [[$next findITerm CLK] getNet]]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list -1 {}]
        }
    }
}

proc count_scan_flops {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc plain_flops {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# ROUTING LAYERS IN THE FLOW
proc flow_signal_layers {files} {
    set found {}
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {set_routing_layers\s+-signal\s+(M[0-9])-(M[0-9])} $line -> low high]} {
                lappend found $high
            }
        }
        close $channel
    }
    return [lsort -unique $found]
}

set flow_dir [file join [file dirname [info script]] .. flow]

if {$level eq "tile"} {
    set utilization [expr {100.0 * $used / $core_area}]
    verdict [expr {$utilization >= 53.0 && $utilization <= 59.0}] [format "utilization %.1f%% within 56 +- 3%%" $utilization]

    # Macros: word macro MY with pins east, count macro R0 with pins west, channel between
    set words {}
    set counts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x64"} { lappend words $inst }
        if {$master eq "fakeram7_256x32"} { lappend counts $inst }
    }
    verdict [expr {[llength $words] == 8 && [llength $counts] == 8}] "eight word and eight count macros"
    foreach inst $words {
        verdict [expr {[$inst getOrient] eq "MY"}] "[$inst getName] is MY ([$inst getOrient])"
    }
    foreach inst $counts {
        verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is R0 ([$inst getOrient])"
    }
    foreach word $words {
        set box [$word getBBox]
        set partner ""
        foreach count $counts {
            set other [$count getBBox]
            if {[$other yMin] == [$box yMin] && [$other xMin] > [$box xMax]} {
                if {$partner eq "" || [$other xMin] < [[$partner getBBox] xMin]} { set partner $count }
            }
        }
        if {$partner eq ""} {
            verdict 0 "[$word getName] has a count macro east of it"
            continue
        }
        set channel [expr {([[$partner getBBox] xMin] - [$box xMax]) / $dbu}]
        verdict [expr {$channel >= 4.0 && $channel <= 8.0}] [format "channel of %s %.2f um within 4 to 8 um" [$word getName] $channel]
    }

    # Keep-outs: no standard cell within the halo of a macro
    set halo [expr {round(0.9 * $dbu)}]
    set intruders 0
    foreach macro [concat $words $counts] {
        set box [$macro getBBox]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
    }
    verdict [expr {$intruders == 0}] "no cell inside a macro keep-out ($intruders found)"

    # Pins: every port on the south edge, on M5
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[pin_edge $bterm] ne "south" || [pin_layer $bterm] ne "M5"} {
            lappend wrong [$bterm getName]
        }
    }
    verdict [expr {[llength $wrong] == 0}] "every signal pin on the south edge on M5 ([llength $wrong] not: [lrange $wrong 0 4])"

    # Reserved M6 bands
    set bands 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu / $die_height}]
        set share [expr {[$box getDY] / $dbu / $die_height}]
        foreach sixths {1 3 5} {
            if {abs($centre - $sixths / 6.0) < 0.01 && abs($share - 1.0 / 9.0) < 0.01 && [$box getDX] == [$die dx]} {
                incr bands
            }
        }
    }
    verdict [expr {$bands == 3}] "three reserved M6 bands across the tile ($bands found)"

    # Scan: four chains on clk covering every flop
    set chained 0
    for {set j 0} {$j < 4} {incr j} {
        lassign [trace_chain $j] flops clocks
        verdict [expr {$flops > 0 && $clocks eq "clk"}] "chain $j traced: $flops flops clocked from $clocks"
        incr chained [expr {max($flops, 0)}]
    }
    set all [count_scan_flops *]
    verdict [expr {$chained == $all}] "chains hold every scan flop ($chained of $all)"
    verdict [expr {[llength [plain_flops]] == 0}] "no flop without scan ([llength [plain_flops]] found)"

    set layers [flow_signal_layers [lsearch -all -inline -not [glob [file join $flow_dir *.tcl]] *engine_*]]
    verdict [expr {$layers eq "M6"}] "the flow routes tile signals up to M6 (found: $layers)"
} else {
    # Tiles: columns west to east, row 0 north in R0, row 1 south mirrored about x
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "wmr_tile"} {
            dict set tiles [$inst getName] $inst
        }
    }
    verdict [expr {[dict size $tiles] == 6}] "six tiles ([dict size $tiles] found)"
    for {set k 0} {$k < 6} {incr k} {
        if {![dict exists $tiles u_tile$k]} {
            verdict 0 "u_tile$k exists"
            continue
        }
        set inst [dict get $tiles u_tile$k]
        set want [expr {($k & 1) ? "MX" : "R0"}]
        verdict [expr {[$inst getOrient] eq $want}] "u_tile$k is $want ([$inst getOrient])"
    }
    if {[dict size $tiles] == 6} {
        for {set k 0} {$k < 6} {incr k} {
            set tile_box($k) [[dict get $tiles u_tile$k] getBBox]
        }
        for {set column 0} {$column < 3} {incr column} {
            set north [expr {2 * $column}]
            set south [expr {$north + 1}]
            verdict [expr {[$tile_box($north) yMin] > [$tile_box($south) yMax]}] "u_tile$north is north of u_tile$south"
            verdict [expr {[$tile_box($north) xMin] == [$tile_box($south) xMin]}] "column $column tiles share x"
        }
        foreach {west east} {0 2 2 4 1 3 3 5} {
            set gap [expr {([$tile_box($east) xMin] - [$tile_box($west) xMax]) / $dbu}]
            verdict [expr {$gap >= 0 && $gap <= 10.0}] [format "channel u_tile%d to u_tile%d %.2f um, at most 10 um" $west $east $gap]
        }
        set spine_low [$tile_box(1) yMax]
        set spine_high [$tile_box(0) yMin]
        set spine_area [expr {$die_width * ($spine_high - $spine_low) / $dbu}]
        set utilization [expr {100.0 * $used / $spine_area}]
        puts [format "info  spine %.2f um high, %.1f%% used" [expr {($spine_high - $spine_low) / $dbu}] $utilization]
    }

    # Pins: queries, results, ring and scan west; loader east
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set want ""
        if {[regexp {^(q_|r_|ring_|scan_)} $name]} { set want west }
        if {[regexp {^ld_} $name]} { set want east }
        if {$want ne "" && [pin_edge $bterm] ne $want} {
            lappend wrong $name
        }
    }
    verdict [expr {[llength $wrong] == 0}] "stream, ring and scan pins on their edges ([llength $wrong] not: [lrange $wrong 0 4])"

    # Reserved M6 bands over each tile row, across the whole width
    set bands 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] == [$die dx]} {
            incr bands
        }
    }
    verdict [expr {$bands >= 6}] "at least six M6 bands across the engine ($bands found)"

    # Top scan: chains 24 and 25 on clk, 26 on ring_clk
    set chained 0
    foreach j {24 25 26} {
        lassign [trace_chain $j] flops clocks
        set want [expr {$j == 26 ? "ring_clk" : "clk"}]
        verdict [expr {$flops > 0 && $clocks eq $want}] "chain $j traced: $flops flops clocked from $clocks"
        incr chained [expr {max($flops, 0)}]
    }
    set all [count_scan_flops *]
    verdict [expr {$chained == $all}] "top chains hold every top scan flop ($chained of $all)"

    set layers [flow_signal_layers [glob [file join $flow_dir engine_*.tcl]]]
    verdict [expr {$layers eq "M7"}] "the flow routes engine signals up to M7 (found: $layers)"
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
exit 0
