source [file dirname [info script]]/engine_open.tcl
open_engine_stage global_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE CELLS
# Islands of spare cells for late changes in metal alone: scan flops, two-input gates, AOI and
# OAI, XOR and XNOR, AO22 as the multiplexer (the kit has none), inverters, buffers in two
# strengths and a hold delay cell. Every input is tied low through the island's tie cells and
# every output is left open, but for the flops, which take the clock and scan_en and join the
# scan chains at the next stage. The mix is given in the specification, section Spare cells.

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

# ISLAND SITES
# Islands stand along the spine in both halves, with twelve inside the dispatcher's fence, and
# three beside each of the top registers, the top ring node and the ring node's read data
# registers (rdata), which stand apart from the rest of the node. The ring node's islands have
# two flops on ring_clk and two more on clk, since its write path crosses between the two.

lassign [spine_bounds] spine_low spine_high
set spine_low [expr {$spine_low / double($dbu)}]
set spine_high [expr {$spine_high / double($dbu)}]
set spine_height [expr {$spine_high - $spine_low}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

set fence_region ""
foreach region [$block getRegions] {
    if {[$region getName] eq "u_dispatcher"} {
        set fence_region $region
    }
}
if {$fence_region eq ""} {
    error "engine_spares: no u_dispatcher fence"
}
set fence_box [lindex [$fence_region getBoundaries] 0]
set fence_low [expr {[$fence_box xMin] / double($dbu)}]
set fence_high [expr {[$fence_box xMax] / double($dbu)}]

proc unit_centre {block prefix} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "engine_spares: no cell of $prefix"
    }
    set dbu [$block getDefUnits]
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

set sites {}
foreach column {0.2 0.5 0.8} {
    foreach row {0.14 0.38 0.62 0.86} {
        lappend sites [list dispatcher clk [expr {$fence_low + $column * ($fence_high - $fence_low)}] \
            [expr {$spine_low + $row * $spine_height}]]
    }
}
foreach {unit prefix clock} {registers u_top_registers. clk ring u_ring_node_top. ring_clk rdata u_ring_node_top.rdata clk} {
    lassign [unit_centre $block $prefix] x y
    foreach offset {-8 0 8} {
        set island_y [expr {$y + ($offset == 0 ? 6 : -6)}]
        set island_y [expr {min(max($island_y, $spine_low + 4), $spine_high - 4)}]
        lappend sites [list $unit $clock [expr {$x + $offset}] $island_y]
    }
}
set spread_low [expr {$fence_high + 12}]
set spread_count 12
set spread_step [expr {($die_width - 8 - $spread_low) / ($spread_count - 1)}]
for {set index 0} {$index < $spread_count} {incr index} {
    set row [expr {$index % 2 ? 0.25 : 0.75}]
    lappend sites [list spine clk [expr {$spread_low + $index * $spread_step}] [expr {$spine_low + $row * $spine_height}]]
}

# INSTANCES
# Each cell starts at its island's site, a little apart from the others, and the detailed
# placement of the next stages legalises it. No repair may size, buffer or remove a spare gate,
# so each gate and tie net is marked do-not-touch. The flops stay free, since the clock tree
# and the scan stitch must connect them.

set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock_net [[$block findBTerm clk] getNet]
set spare_count 0
set tie_count 0
set island 0
foreach site $sites {
    lassign $site unit clock x y
    set name [format "spare_%02d" $island]
    set clock_net [[$block findBTerm $clock] getNet]
    set cells {}
    set mix $island_mix
    if {$unit eq "ring"} {
        lappend mix core_flop SDFHx1_ASAP7_75t_R 2
    }
    # Inside the dispatcher's fence the gates and buffers are SLVT, the threshold of the credit
    # loop's own gates, since a change there may put one of them into the loop. Each has the
    # footprint of its RVT twin. Flops and the delay cell keep RVT.
    if {$unit eq "dispatcher"} {
        set fast_mix {}
        foreach {kind master_name count} $mix {
            if {$kind ni {flop delay}} {
                regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_SL master_name
            }
            lappend fast_mix $kind $master_name $count
        }
        set mix $fast_mix
    }
    foreach {kind master_name count} $mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "engine_spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [odb::dbInst_create $block $master ${name}_${kind}_$copy]
        }
    }

    set tie_inputs {}
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [expr {[string match *core_flop* [$cell getName]] ? $core_clock_net : $clock_net}] }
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
        set dx [expr {round((($position % 6) - 2.5) * 1.2 * $dbu)}]
        set dy [expr {round(((($position / 6) % 5) - 2) * 0.27 * $dbu)}]
        $cell setLocation [expr {round($x * $dbu) + $dx}] [expr {round($y * $dbu) + $dy}]
        $cell setPlacementStatus PLACED
        if {![[$cell getMaster] isSequential]} {
            $cell setDoNotTouch 1
        }
        if {$unit eq "dispatcher"} {
            [lindex [$fence_region getGroups] 0] addInst $cell
        }
        incr position
    }
    incr spare_count [expr {[llength $cells] - $tie_index}]
    incr tie_count $tie_index
    puts [format "engine_spares: island %s (%s, %s) at %.1f %.1f um, %d cells and %d tie cells" \
        $name $unit $clock $x $y [expr {[llength $cells] - $tie_index}] $tie_index]
    incr island
}
puts "engine_spares: $island islands, $spare_count spare cells and $tie_count tie cells"

save_stage spares
