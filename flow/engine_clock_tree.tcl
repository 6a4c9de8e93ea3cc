source [file dirname [info script]]/engine_open.tcl
open_engine_placed_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx12f_ASAP7_75t_L

# SPINE GEOMETRY
lassign [spine_bounds] spine_low spine_high
set spine_y [expr {($spine_low + $spine_high) / 2}]
set die_width [[$block getDieArea] xMax]
set column_x {}
foreach name {u_tile0 u_tile2 u_tile4} {
    set box [[$block findInst $name] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set middle_x [lindex $column_x 1]
set column_pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]

proc microns {value} {
    expr {round($value * $::dbu)}
}

# $(new_buffer NAME X Y INPUT_NET) places a trunk buffer and returns the net it drives.
proc new_buffer {name x y input} {
    set master [[ord::get_db] findMaster $::trunk_buffer]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# SINKS
# Every sink of clk is counted before the trunk is built: registers, tile clock pins and the
# top's clock gates. Port registers start or end a path at an engine port.
set clk_net [$block findNet clk]
set sinks [$clk_net getITerms]

# Test ports reach every register through the scan pins, so they are left out here.
set port_registers [dict create]
set inputs [get_ports {q_* r_* ld_* ring_in_* ring_rst_n rst_n} -filter "direction == input"]
set outputs [get_ports {q_* r_* ld_* ring_in_ready ring_out_*} -filter "direction == output"]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict set port_registers [$inst getName] 1
}
puts "port registers: [dict size $port_registers]"

set groups [dict create west {} east {} column0 {} column1 {} column2 {}]
set boundary01 [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set boundary12 [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[dict exists $port_registers [$inst getName]]} {
        set group [expr {$x < $middle_x ? "west" : "east"}]
    } elseif {$x < $boundary01} {
        set group column0
    } elseif {$x < $boundary12} {
        set group column1
    } else {
        set group column2
    }
    dict lappend groups $group $iterm
}
dict for {group members} $groups {
    puts [format "clock sinks %-8s %5d" $group [llength $members]]
}
foreach group {west column0 column1 column2} {
    if {![llength [dict get $groups $group]]} {
        error "engine_clock_tree: no clock sink in $group"
    }
}

# Each port tap stands at the mean place of its registers, and its mirror image across the
# middle of the spine is the other port tap's.
set west_x 0
foreach iterm [dict get $groups west] {
    lassign [$iterm getAvgXY] found x y
    set west_x [expr {$west_x + $x}]
}
set west_x [expr {$west_x / [llength [dict get $groups west]]}]
set east_x [expr {2 * $middle_x - $west_x}]
puts [format "port taps at %.1f and %.1f um" [expr {$west_x / $dbu}] [expr {$east_x / $dbu}]]

# TRUNK
# clk enters at the west end of the spine and runs untapped to the middle, with a buffer every
# 100 um or so. Closer buffers made a sharper edge but added about 30 ps each to an insertion
# delay of 540 ps, and the 5% derates on that delay cost every port path about 50 ps.
foreach iterm $sinks {
    $iterm disconnect
}
set stage_length [microns 100]
set count [expr {max(1, int(ceil(double($middle_x) / $stage_length)))}]
set net $clk_net
for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$middle_x * $index / $count}]
    set net [new_buffer clk_trunk_$index $x $spine_y $net]
}
set split $net

# MIRROR BRANCHES
# From the middle, each half gets the same chain: one buffer every 100 um out to its column tap
# and on to its port tap. The middle column's tap takes as many buffers beside the split, so
# that all taps sit equally deep.
set column_stages [expr {max(1, int(ceil(double($column_pitch) / $stage_length)))}]
set port_stages [expr {max(1, int(ceil(double(abs($west_x - [lindex $column_x 0])) / $stage_length)))}]
set taps [dict create]
foreach {side sign} {west -1 east 1} {
    set net $split
    for {set index 1} {$index < $column_stages} {incr index} {
        set x [expr {$middle_x + $sign * $column_pitch * $index / $column_stages}]
        set net [new_buffer clk_${side}_$index $x $spine_y $net]
    }
    set column [expr {$sign < 0 ? 0 : 2}]
    set column_tap_x [lindex $column_x $column]
    dict set taps column$column [new_buffer clk_tap_column$column $column_tap_x $spine_y $net]
    set port_tap_x [expr {$sign < 0 ? $west_x : $east_x}]
    for {set index 1} {$index < $port_stages} {incr index} {
        set x [expr {$column_tap_x + ($port_tap_x - $column_tap_x) * $index / $port_stages}]
        set net [new_buffer clk_${side}_port_$index $x $spine_y $net]
    }
    dict set taps $side [new_buffer clk_tap_$side $port_tap_x $spine_y $net]
}
set net $split
for {set index 1} {$index < $column_stages} {incr index} {
    set net [new_buffer clk_middle_$index $middle_x [expr {$spine_y - [microns 2.16] * $index}] $net]
}
dict set taps column1 [new_buffer clk_tap_column1 $middle_x $spine_y $net]

dict for {group members} $groups {
    if {![llength $members]} {
        puts "no sink on the $group tap"
        continue
    }
    set tap [dict get $taps $group]
    foreach iterm $members {
        $iterm connect $tap
    }
}
global_connect
join_fences
detailed_placement

# TREES BELOW THE TAPS
# Each tap gets a tree of its own. The tile clock pins carry the tiles' own insertion delay in
# their timing views, and the builder balances them against the registers of their column.
# ring_clk and the outputs of the top's clock gates get ordinary trees.
set tree_nets {}
dict for {group tap} $taps {
    if {[llength [$tap getITerms]] > 1} {
        lappend tree_nets [$tap getName]
    }
}
lappend tree_nets ring_clk
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -apply_ndr none
join_fences
detailed_placement

# TAP BALANCE
# The taps' trees are built apart, so their mean register arrivals differ by the branches'
# wires and their own depth. Each early tap gets as many buffers ahead of it as bring it
# nearest the latest tap. One buffer's delay is measured on the earliest tap first. The latest
# tap is never moved, so that the taps do not overtake each other by turns.
set ::clock_tree_built 1
read_tree_constraints
set balance_buffer BUFx4_ASAP7_75t_L
set trim_buffer BUFx2_ASAP7_75t_SL

# Registers below a tap, found through the tree's buffers and inverters and the clock gates.
proc clock_sinks_below {net_name} {
    set sinks {}
    set nets [list [get_nets $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[string match ICG* $master]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_property $pin is_register_clock] && $master ne "wmr_tile"} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc tap_arrivals {taps} {
    set means [dict create]
    dict for {group tap} $taps {
        set total 0.0
        set count 0
        foreach sink [clock_sinks_below [$tap getName]] {
            set total [expr {$total + [get_property $sink arrival_max_rise]}]
            incr count
        }
        if {$count} {
            dict set means $group [expr {$total / $count}]
        }
    }
    return $means
}

proc add_balance_buffer {group serial {cell ""}} {
    if {$cell eq ""} {
        set cell $::balance_buffer
    }
    insert_buffer -load_pins [get_pins clk_tap_$group/A] -buffer_cell $cell \
        -buffer_name clk_balance_${group}_$serial -net_name clk_balance_${group}_$serial
}

proc report_taps {label means} {
    dict for {group mean} $means {
        puts [format "tap balance %s: %-8s mean arrival %.1f ps" $label $group $mean]
    }
}

estimate_parasitics -placement
set means [tap_arrivals $taps]
report_taps before $means
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
add_balance_buffer $earliest 0
estimate_parasitics -placement
set step [expr {[dict get [tap_arrivals $taps] $earliest] - [dict get $means $earliest]}]
puts [format "tap balance: one %s adds %.1f ps" $balance_buffer $step]
if {$step < 5.0} {
    error "engine_clock_tree: a balance buffer adds only $step ps"
}
dict set means $earliest [expr {[dict get $means $earliest] + $step}]

dict for {group mean} $means {
    set count [expr {round(($latest - $mean) / $step)}]
    for {set serial 1} {$serial <= $count} {incr serial} {
        add_balance_buffer $group $serial
    }
    puts "tap balance: $count more buffers ahead of the $group tap"
}

# A balance buffer adds about 30 ps, so rounding alone can leave two taps 30 ps apart, which
# port paths and hops between columns pay for. Each tap that ends more than a third of a
# buffer before the latest gets a trim buffer of about half that delay, in two rounds.
foreach round {1 2} {
    estimate_parasitics -placement
    set means [tap_arrivals $taps]
    report_taps "round $round" $means
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set trimmed 0
    dict for {group mean} $means {
        if {$latest - $mean > $step / 3.0} {
            add_balance_buffer $group trim$round $trim_buffer
            incr trimmed
        }
    }
    puts "tap balance: $trimmed taps trimmed with $trim_buffer in round $round"
}

estimate_parasitics -placement
set means [tap_arrivals $taps]
report_taps after $means
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "tap balance: spread %.1f ps" $spread]
# The trims leave each tap within a third of a buffer of the latest, or one trim after it.
if {$spread > 0.75 * $step} {
    error "engine_clock_tree: the taps are still $spread ps apart"
}

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so neighbours in a chain often
# hang on different taps, and a direct QN to SI hop between taps misses hold by the OCV on the
# tree below their split. Each chain is stitched again with the flops of one leaf net in a
# row, the leaves in the order in which the chain first met them, and its reset flop last.

proc scan_driver {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "engine_clock_tree: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "engine_clock_tree: scan path through $master [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

set next_flop [dict create]
set chain_heads [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_driver [$inst findITerm SI]] kind driver
    if {$kind eq "port"} {
        dict set chain_heads [$driver getName] $inst
    } else {
        dict set next_flop [$driver getName] $inst
    }
}

set relinked 0
foreach index {24 25 26} {
    set order {}
    set flop [dict get $chain_heads "scan_in\[$index\]"]
    while {1} {
        lappend order $flop
        if {![dict exists $next_flop [$flop getName]]} break
        set flop [dict get $next_flop [$flop getName]]
    }

    set leaves [dict create]
    foreach flop $order {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set regrouped [concat {*}[dict values $leaves]]
    set position [last_reset_flop $regrouped]
    set regrouped [concat [lreplace $regrouped $position $position] [list [lindex $regrouped $position]]]

    # The port side stays: the head's scan input net behind the port's buffers, and the
    # buffers ahead of scan_out, whose first one now takes the new last flop.
    set net [[[lindex $order 0] findITerm SI] getNet]
    set out_net [[[lindex $order end] findITerm QN] getNet]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_load ""
    set hop [$scan_out getNet]
    while {$hop ne $out_net} {
        set driver ""
        foreach iterm [$hop getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            error "engine_clock_tree: scan_out\[$index\] is not found behind [[lindex $order end] getName]"
        }
        set out_load [$driver findITerm A]
        set hop [$out_load getNet]
    }

    set previous ""
    foreach flop $regrouped old $order {
        if {$flop ne $old} {
            incr relinked
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    if {$out_load eq ""} {
        $scan_out disconnect
        $scan_out connect $net
    } else {
        $out_load disconnect
        $out_load connect $net
    }
    puts "scan order: chain $index has [llength $regrouped] flops on [dict size $leaves] leaf nets, ends on [[lindex $regrouped end] getName]"
}
puts "scan order: $relinked chain places changed"

# Buffers that only fed a scan input are left without a load.
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    if {[llength [$output getITerms]] == 1} {
        puts "scan order: [$inst getName] drives nothing now and goes"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_corners clock_tree
save_stage clock_tree
