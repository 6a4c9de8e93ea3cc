source [file dirname [info script]]/common.tcl
open_stage spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# SCAN FLOPS
# Every scan flop must be clocked on the rising edge of clk, directly or behind clock gates,
# so that no chain mixes clocks.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[string match BUF* $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match SDF* $cell]} continue
    if {![string match SDFH* $cell] || [clock_root [[$inst findITerm CLK] getNet]] ne "clk"} {
        error "[$inst getName] ($cell) is not clocked on the rising edge of clk"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops: [llength $flops]"

# CHAIN ORDER
# The flops are cut by x into four strips of equal count, chain 0 furthest west. Each chain
# runs up the western half of its strip and down the eastern half in rows of 5.4 um, turning at
# every row, so that it starts and ends at the south edge next to its scan pins.
set row_height [expr {round(5.4 * $dbu)}]

proc serpentine {flops row_height upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$middle - 1}]]
    set east [lrange $strip $middle end]
    set order [concat [serpentine $west $row_height 1] [serpentine $east $row_height 0]]
    set last [last_reset_flop [lmap flop $order { lindex $flop 0 }]]
    lappend chains [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# STITCHING
# SDFH has only QN, so every flop inverts the data shifted through it.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set listing [open [report_file scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lmap flop [lindex $chains $chain] { lindex $flop 0 }]

    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    set last_x ""
    foreach flop [lindex $chains $chain] {
        lassign $flop inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst QN]
        if {$last_x ne ""} {
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        puts $listing "$chain [$inst getName]"
    }

    # The RTL ties scan_out low. Its tie cell goes, and a buffer drives the port from the last QN.
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIELO* [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED
    puts [format "chain %d: %d flops, %.0f um between flops" $chain [llength $order] [expr {$length / double($dbu)}]]
}
close $listing

global_connect
save_stage scan_stitch
