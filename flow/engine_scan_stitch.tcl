source [file dirname [info script]]/engine_open.tcl
open_engine_stage spares
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CHAIN MEMBERS
# The top's own scan flops form two chains on clk and one on ring_clk. The
# tiles' chains pass through the engine in the netlist and are not touched.

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_port ""
    foreach bterm [$clock_net getBTerms] {
        set clock_port [$bterm getName]
    }
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    switch $clock_port {
        clk {
            lappend core_flops $entry
        }
        ring_clk {
            lappend ring_flops $entry
        }
        default {
            error "engine_scan_stitch: [$inst getName] is clocked by [$clock_net getName], not by a clock port"
        }
    }
}

# CHAIN ORDER
# Each chain runs east along the north half of the spine in 2 um columns,
# snaking up and down, and comes back west along the south half, so that it
# starts and ends at the west end of its stretch.

lassign [spine_bounds] spine_low spine_high
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set column_width [expr {2 * $dbu}]

proc chain_order {entries middle column_width} {
    set north {}
    set south {}
    foreach entry $entries {
        lassign $entry x y inst
        set column [expr {$x / $column_width}]
        if {$y >= $middle} {
            lappend north [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        } else {
            lappend south [list [expr {-$column}] [expr {$column % 2 ? $y : -$y}] $inst]
        }
    }
    set order {}
    foreach half [list $north $south] {
        set half [lsort -integer -index 0 [lsort -integer -index 1 $half]]
        foreach entry $half {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# The clk flops are split at their median x into a west and an east chain.
set core_flops [lsort -integer -index 0 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set chains [list \
    24 [chain_order [lrange $core_flops 0 [expr {$half - 1}]] $spine_middle $column_width] \
    25 [chain_order [lrange $core_flops $half end] $spine_middle $column_width] \
    26 [chain_order $ring_flops $spine_middle $column_width]]

# STITCH
# SDFH has only QN, so every stage inverts. The chain's last flop is one with
# a synchronous reset.

set report [open [report_file scan_chains.txt] w]
foreach {index order} $chains {
    set position [last_reset_flop $order]
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        puts $report "$index [$flop getName]"
    }

    # The RTL ties the port low. Its tie or buffer goes, and the last QN
    # drives the port.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
            error "engine_scan_stitch: scan_out\[$index\] also feeds [[$iterm getInst] getName]"
        }
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            error "engine_scan_stitch: scan_out\[$index\] is driven by [[$driver getMaster] getName]"
        }
        odb::dbInst_destroy $driver
    }
    $scan_out disconnect
    $scan_out connect $net
    odb::dbNet_destroy $tied
    puts "engine_scan_stitch: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

save_stage scan_stitch
