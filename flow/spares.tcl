source [file dirname [info script]]/common.tcl
open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# Islands of spare cells for late changes in metal alone inside the tile: scan flops on clk,
# two-input gates, AOI and OAI, XOR and XNOR, AO22 as the multiplexer (the kit has none),
# inverters, buffers in two strengths and a hold delay cell. Every input is tied low through the
# island's tie cells and every output is left open, but for the flops, which take clk ahead of
# every clock gate and scan_en, and join the tile's chains at the next stage. The mix and the
# placement rule are given in the specification, section Spare cells.

set island_mix {
    flop SDFHx1_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2 NOR2x1_ASAP7_75t_R 3
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    aoi21 AOI21x1_ASAP7_75t_R 2
    oai21 OAI21x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 2
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    xnor2 XNOR2x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 3
    buf BUFx2_ASAP7_75t_R 1
    bufstrong BUFx4_ASAP7_75t_R 2
    delay HB3xp67_ASAP7_75t_R 1
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set inputs_per_tie 12

# UNITS
# Registers keep their RTL names through synthesis, so each unit is found by its registers.
proc unit_boxes {block pattern} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "spares: no register matches $pattern"
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $xs]
    list [expr {[tcl::mathop::+ {*}$xs] / double($count) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double($count) / $dbu}] \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
}

proc bank_index {name} {
    if {[regexp -- {\[([0-7])\\?\]} $name -> number]} {
        return $number
    }
    error "spares: no bank index in $name"
}

# ISLAND SITES
# Each unit's islands go to the least crowded spots of a search area beside it, so that they
# displace as few of the unit's own cells as possible when they are legalised. Crowding is the
# share of a 6 x 6 um window's free area (outside the macros and their halos) that the globally
# placed cells fill, and each micrometre from the unit's own place counts as 0.5% more. Sites
# stand at least 14 um apart. The search areas:
# - two for each bank: its channel between the word and count macros, where the step
#   pipeline's X, M, P and A registers and popcount stand, and 6 um beyond either end;
# - four for the hub's eight bank arbiters and the grant registers: a band 3 to 15 um outside
#   the box of their registers, so that none lands inside the arbitration loop's placement;
# - two for the context array, within 20 um of its registers' mean place;
# - two for the tile's ring node (the register port) and two for the loader's write path, within
#   12 um of their registers' mean place.
# Bank and arbiter islands have SLVT gates and buffers, the threshold of those loops' own
# gates; the rest are RVT. Flops and the hold delay cell are RVT everywhere.
set core [$block getCoreArea]
set core_low_x [expr {[$core xMin] / double($dbu) + 3}]
set core_low_y [expr {[$core yMin] / double($dbu) + 3}]
set core_high_x [expr {[$core xMax] / double($dbu) - 3}]
set core_high_y [expr {[$core yMax] / double($dbu) - 3}]

# Cell area in 1 um bins; macros and their 1 um halos block their bins.
array set filled {}
array set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        for {set i [expr {int([$box xMin] / double($dbu) - 1)}]} {$i <= int([$box xMax] / double($dbu) + 1)} {incr i} {
            for {set j [expr {int([$box yMin] / double($dbu) - 1)}]} {$j <= int([$box yMax] / double($dbu) + 1)} {incr j} {
                set blocked($i,$j) 1
            }
        }
        continue
    }
    set key "[expr {int([$box xMin] / double($dbu))}],[expr {int([$box yMin] / double($dbu))}]"
    set area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
    if {[info exists filled($key)]} {
        set filled($key) [expr {$filled($key) + $area}]
    } else {
        set filled($key) $area
    }
}

# The share of a window's free bins that cells fill; a site in a macro or its halo is not free.
proc crowding {x y} {
    if {[info exists ::blocked([expr {int($x)}],[expr {int($y)}])]} {
        return ""
    }
    set total 0.0
    set free 0
    for {set i [expr {int($x) - 3}]} {$i < int($x) + 3} {incr i} {
        for {set j [expr {int($y) - 3}]} {$j < int($y) + 3} {incr j} {
            if {[info exists ::blocked($i,$j)]} continue
            incr free
            if {[info exists ::filled($i,$j)]} {
                set total [expr {$total + $::filled($i,$j)}]
            }
        }
    }
    expr {$total / $free}
}

# Picks COUNT sites from the candidates {x y}, least crowded first, each at least 14 um from
# every site already picked for any unit.
set picked_sites {}
proc pick_sites {candidates centre count} {
    lassign $centre cx cy
    set scored {}
    foreach candidate $candidates {
        lassign $candidate x y
        if {$x < $::core_low_x || $x > $::core_high_x || $y < $::core_low_y || $y > $::core_high_y} continue
        set crowding [crowding $x $y]
        if {$crowding eq ""} continue
        lappend scored [list [expr {$crowding + 0.005 * (abs($x - $cx) + abs($y - $cy))}] $x $y]
    }
    set picked {}
    foreach entry [lsort -real -index 0 $scored] {
        lassign $entry score x y
        set apart 1
        foreach site $::picked_sites {
            if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) < 14} {
                set apart 0
                break
            }
        }
        if {$apart} {
            lappend picked [list $x $y]
            lappend ::picked_sites [list $x $y]
            puts [format "spares: site %.1f %.1f um, crowding %.2f" $x $y [crowding $x $y]]
        }
        if {[llength $picked] == $count} {
            return $picked
        }
    }
    error "spares: only [llength $picked] of $count sites found near $centre"
}

set words {}
set counts {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { dict set words [bank_index [$inst getName]] [$inst getBBox] }
        fakeram7_256x32 { dict set counts [bank_index [$inst getName]] [$inst getBBox] }
    }
}
set sites {}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $words $bank] || ![dict exists $counts $bank]} {
        error "spares: bank $bank lacks a macro"
    }
    set word_box [dict get $words $bank]
    set count_box [dict get $counts $bank]
    set x [expr {([$word_box xMax] + [$count_box xMin]) / 2.0 / $dbu}]
    set low [expr {[$word_box yMin] / double($dbu) - 6}]
    set high [expr {[$word_box yMax] / double($dbu) + 6}]
    set candidates {}
    for {set y $low} {$y <= $high} {set y [expr {$y + 1.0}]} {
        lappend candidates [list $x $y]
    }
    foreach site [pick_sites $candidates [list $x [expr {($low + $high) / 2}]] 2] {
        lappend sites [list bank$bank slvt {*}$site]
    }
}

lassign [unit_boxes $block {u_hub.g_bank*}] mean_x mean_y low_x low_y high_x high_y
set candidates {}
for {set x [expr {$low_x - 15}]} {$x <= $high_x + 15} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$low_y - 15}]} {$y <= $high_y + 15} {set y [expr {$y + 1.0}]} {
        if {$x > $low_x - 3 && $x < $high_x + 3 && $y > $low_y - 3 && $y < $high_y + 3} continue
        lappend candidates [list $x $y]
    }
}
foreach site [pick_sites $candidates [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]] 4] {
    lappend sites [list arbiters slvt {*}$site]
}

foreach {unit pattern radius} {
    contexts u_hub.g_context* 20
    ring u_registers.* 12
    loader u_load_path* 12
} {
    lassign [unit_boxes $block $pattern] cx cy
    set candidates {}
    for {set x [expr {$cx - $radius}]} {$x <= $cx + $radius} {set x [expr {$x + 1.0}]} {
        for {set y [expr {$cy - $radius}]} {$y <= $cy + $radius} {set y [expr {$y + 1.0}]} {
            lappend candidates [list $x $y]
        }
    }
    foreach site [pick_sites $candidates [list $cx $cy] 2] {
        lappend sites [list $unit rvt {*}$site]
    }
}

# INSTANCES
# Each cell starts at its island's site, a little apart from the others, and the detailed
# placement of the next stages legalises it. No repair may size, buffer or remove a spare gate,
# so each gate and tie net is marked do-not-touch. The flops stay free, since the clock tree
# and the scan stitch must connect them.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
set tie_count 0
set spare_area 0.0
set island 0
set kinds [dict create]
foreach site $sites {
    lassign $site unit vt x y
    set name [format "spare_%02d" $island]
    set cells {}
    foreach {kind master_name count} $island_mix {
        if {$vt eq "slvt" && $kind ni {flop delay}} {
            regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_SL master_name
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [odb::dbInst_create $block $master ${name}_${kind}_$copy]
            dict incr kinds $master_name
        }
    }

    set tie_inputs {}
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI { }
                default { lappend tie_inputs $iterm }
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $tie_inputs]} {incr first $inputs_per_tie} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
        set net [odb::dbNet_create $block ${name}_low_$tie_index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $tie_inputs $first [expr {$first + $inputs_per_tie - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr tie_index
    }

    set position 0
    foreach cell $cells {
        set dx [expr {round((($position % 4) - 1.5) * 1.0 * $dbu)}]
        set dy [expr {round(((($position / 4) % 8) - 3.5) * 0.27 * $dbu)}]
        $cell setLocation [expr {round($x * $dbu) + $dx}] [expr {round($y * $dbu) + $dy}]
        $cell setPlacementStatus PLACED
        if {![[$cell getMaster] isSequential]} {
            $cell setDoNotTouch 1
        }
        incr position
    }
    foreach cell $cells {
        set master [$cell getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr spare_count [expr {[llength $cells] - $tie_index}]
    incr tie_count $tie_index
    puts [format "spares: island %s (%s, %s) at %.1f %.1f um, %d cells and %d tie cells" \
        $name $unit $vt $x $y [expr {[llength $cells] - $tie_index}] $tie_index]
    incr island
}

# The share is of the tile's other cells, taps and macros left out, as the placed summary counts
# cells.
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
        incr cell_count
    }
}
dict for {master count} $kinds {
    puts [format "spares: %4d %s" $count $master]
}
puts [format "spares: %d islands, %d spare cells and %d tie cells, %.1f um2 with the ties; the spares are %.2f%% of %d other cells" \
    $island $spare_count $tie_count $spare_area [expr {100.0 * $spare_count / $cell_count}] $cell_count]
set report [open [report_file spares.txt] w]
puts $report "islands $island"
puts $report "spares $spare_count"
puts $report "ties $tie_count"
puts $report [format "spare_area_um2 %.3f" $spare_area]
close $report

save_stage spares
