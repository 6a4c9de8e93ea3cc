source [file dirname [info script]]/corners.tcl
read_corner_views
read_db $::env(FLOW_STAGE_DIR)/placed.odb
read_constraints
set_wire_rc -clock -layer M5
set_tile_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin. buffer_ports leaves out the
# ports under case analysis, so scan_en and test_mode get theirs by insert_buffer.
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer

foreach name {scan_en test_mode} {
    set bterm [$block findBTerm $name]
    # The tile's resets are synchronous, so test_mode reaches nothing here and gets no buffer.
    if {[llength [[$bterm getNet] getITerms]] == 0} {
        puts "$name: no load, no port buffer"
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 1.5]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location $location \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks the SRAMs well before the
# registers and costs hold buffers on every macro input. Their clock pins are taken off clk
# here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "[$inst getName]: clock pin is not on clk"
    }
    $pin disconnect
    lappend macro_clocks $pin
}
puts "macro clock pins taken off clk: [llength $macro_clocks]"

# CLOCK TREE
# A BUFx12f root and BUFx4 to BUFx12f below it, sized by load, all in LVT for a short
# insertion delay. The skew bound is the sign-off window of the port registers
# around the mean arrival. No non-default rule, because repair after the tree can stop with
# ODB-0445 on the rule's nets.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -apply_ndr none

# MACROS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, a copy of the nearest leaf
# buffer of the register tree and fed from the same net. The SRAM then sits as deep in the tree
# as the registers. Hanging it on a register leaf instead put up to four SRAMs and 60 um of
# wire on one buffer, and clocked them 190 ps after the registers. Only leaves that come from
# clk through tree buffers alone are taken, so never one behind a clock gate.
proc ungated_leaf {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

set leaf_buffers {}
set checked {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $checked $name]} {
        dict set checked $name [ungated_leaf $net]
        if {[dict get $checked $name]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
            }
        }
    }
}
if {![llength $leaf_buffers]} {
    error "no register hangs on an ungated leaf of the tree"
}

set buffer_offset [expr {round(1.0 * $dbu)}]
foreach pin $macro_clocks {
    set macro [$pin getInst]
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_memory\.u_(words|counts)} [$macro getName] -> bank kind]} {
        error "[$macro getName]: not a bank memory"
    }
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] bank${bank}_${kind}_clock_buffer]
    set net [odb::dbNet_create $block bank${bank}_${kind}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # The pin is on the macro edge that faces the bank channel, so the buffer starts just outside it.
    set box [$macro getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set buffer_x [expr {$x + $buffer_offset}]
    } else {
        set buffer_x [expr {$x - $buffer_offset - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "bank %d %s: %s beside the clock pin, fed like %s %.1f um away" $bank $kind \
        [[$buffer getMaster] getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_tree_constraints
estimate_parasitics -placement

report_clock_skew -digits 1
report_corners clock_tree
save_stage clock_tree
