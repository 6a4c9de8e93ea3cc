source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl

# MIRRORING REVISION
read_corner_views
read_db $::env(FLOW_BASE_DIR)/final.odb
set ::clock_tree_built 1
read_tree_constraints
set_engine_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BASE_DIR)/final.spef
}
refresh_engine_constraints
report_corners mirroring

# Every cell but fill is listed with its master and place, and every signal net with its pins,
# for the checks at the end and the routing of the nets that change.
set listing [open $::env(FLOW_STAGE_DIR)/base_cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    puts $listing [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
}
close $listing
set listing [open $::env(FLOW_STAGE_DIR)/base_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $listing [list [$net getName] [net_pins $net]]
}
close $listing

# NETS OF THE REVISION
# Registers are found by their RTL names. The logic around them is read from the netlist and
# checked for the form that the change relies on, so that a different synthesis stops here.

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "fence_patch: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "fence_patch: [$inst getName]/$pin is open"
    }
    return $net
}

proc register {name} {
    set block [ord::get_db_block]
    foreach kind {DFFE_PP DFF_P} {
        set inst [$block findInst "$name\$_${kind}_"]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "fence_patch: no register $name"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "fence_patch: [$net getName] has no driver"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# The net that an inverter makes of a register's QN, which is the register's value.
proc true_value {flop} {
    set qn [pin_net $flop QN]
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A"} {
            return [pin_net $inst Y]
        }
    }
    return ""
}

# The net behind any buffers that repair put on it.
proc unbuffered {net} {
    while {[string match BUF* [master_of [set buffer [driver $net]]]]} {
        set net [pin_net $buffer A]
    }
    return $net
}

# A register with an enable is a mux into D: AO32 with the hold select and the register's own
# value on A, and the data and the load select on B.
proc enable_mux {flop} {
    set gate [driver [pin_net $flop D]]
    if {![string match AO32* [master_of $gate]]} {
        error "fence_patch: the enable of [$flop getName] is [master_of $gate], not AO32"
    }
    set own [true_value $flop]
    if {[unbuffered [pin_net $gate A2]] ne $own || [unbuffered [pin_net $gate A3]] ne $own} {
        error "fence_patch: [$flop getName] does not hold through A2 and A3 of [$gate getName]"
    }
    return [list [pin_net $gate A1] [pin_net $gate B2] [pin_net $gate B1]]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARE CELLS
# Spares are found by their names, island and kind. Each new gate takes the free spare of its
# kind nearest the middle of the cells that it connects to, new ones included.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9_]+)_[0-9]+$} [$inst getName] -> kind]} continue
    if {$kind eq "tie"} continue
    if {$kind in {flop core_flop}} {
        set clock [pin_net $inst CLK]
        set kind [expr {[string match *ring_clk* [$clock getName]] ? "ring_flop" : "clk_flop"}]
    }
    dict lappend free_spares $kind $inst
}
set used {}
set reserved [dict create]

proc take_spare {kind points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $kind] {
        lassign [location $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "fence_patch: no free spare $kind"
    }
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
    lappend ::used [list [$best getName] $kind [format %.1f [expr {$best_distance / double($::dbu)}]]]
    return $best
}

# Frees a spare's pin from its tie, or a used cell's pin from its old net.
proc release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

# $(gate KIND NAME {PIN NET ...} SITE): a spare gate driving a new net named fence_NAME, the
# free spare of its kind nearest SITE, a place in dbu.
proc gate {kind name pins site} {
    if {[dict exists $::reserved $name]} {
        set inst [dict get $::reserved $name]
    } else {
        set inst [take_spare $kind [list $site]]
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            release $iterm
        }
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    release $output
    set net [odb::dbNet_create [ord::get_db_block] fence_$name]
    $output connect $net
    return $net
}

# $(flop KIND NAME D SITE): a spare scan flop whose D takes the net, and whose QN it returns.
# Every flop of the change holds its RTL register's own value, so QN is the complement: each D is
# an AOI22 of the complement of the next value, and each reader takes QN through a gate of the
# opposite sense, or through an inverter outside the credit loop.
proc flop {kind name d site} {
    set inst [take_spare $kind [list $site]]
    release [$inst findITerm D]
    [$inst findITerm D] connect $d
    set qn [pin_net $inst QN]
    lappend ::fence_registers [list $name [$inst getName] value]
    return $qn
}

# Moves one pin to another net.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    release $iterm
    $iterm connect $net
    lappend ::rewired "[$inst getName]/$pin [$net getName]"
}
set rewired {}
set fence_registers {}

# SITES
# Each part of the change is built beside the logic that it joins: the write path at the top
# ring node, the address decode at its address register, the FENCE register and everything
# that reads it for routing inside the dispatcher's fence, and the read path at rdata.
proc centre {insts} {
    set xs [lmap inst $insts {lindex [location $inst] 0}]
    set ys [lmap inst $insts {lindex [location $inst] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set fence_box [lindex [[lindex [$block getRegions] [lsearch [lmap region [$block getRegions] {$region getName}] u_dispatcher]] getBoundaries] 0]
set dispatcher_site [list [expr {([$fence_box xMin] + [$fence_box xMax]) / 2}] [expr {([$fence_box yMin] + [$fence_box yMax]) / 2}]]
set write_site [centre [list [register u_ring_node_top.access_wdata\[0\]] [register u_ring_node_top.g_write.held_wdata\[0\]]]]
set address_site [centre [lmap bit {0 1 2 3 4 5 6 7} {register u_ring_node_top.access_address\[$bit\]}]]
set read_site [centre [lmap bit {0 1 2 3 4 5} {register u_ring_node_top.rdata\[$bit\]}]]

# CREDIT LOOP GATES FIRST
# Each lane's routing gates name the pair choices: eco_laneL_even_ahead and _odd_ahead are AO222
# of the lane's pair picks with the pairs' choices.
proc lane_choices {lane side} {
    set gate [cell eco_lane${lane}_${side}_ahead]
    set found {}
    foreach {pick choice} {A1 A2 B1 B2 C1 C2} {
        foreach {one other} [list $pick $choice $choice $pick] {
            if {[regexp {^eco_lane[0-9]+_pair([0-9])_out$} [[pin_net $gate $one] getName] -> pair]} {
                dict set found $pair [list [pin_net $gate $one] [pin_net $gate $other]]
            }
        }
    }
    if {[dict size $found] != 3} {
        error "fence_patch: eco_lane${lane}_${side}_ahead does not pick three pairs"
    }
    return $found
}

# The gates that the forcing puts into the credit loop take their spares before any other part,
# each the free one of its kind nearest the choice's last gate: a NAND2 in place of a last
# inverter, an AO22 in place of a last AND2, or else an OR2 beside the choice's first load. The
# forcing terms of each pair are built beside its two last gates.
set reserved [dict create]
set choice_sites {}
for {set pair 0} {$pair < 3} {incr pair} {
    set lasts {}
    foreach side {even odd} {
        set choice [lindex [dict get [lane_choices 0 $side] $pair] 1]
        set last [driver $choice]
        lappend lasts $last
        switch -glob [master_of $last] {
            INV* { set kind nand2; set site [location $last] }
            AND2* { set kind ao22; set site [location $last] }
            default {
                set kind or2
                foreach iterm [$choice getITerms] {
                    if {[$iterm isInputSignal]} {
                        set site [location [$iterm getInst]]
                        break
                    }
                }
            }
        }
        dict set reserved pair${pair}_${side}_ahead [take_spare $kind [list $site]]
    }
    lappend choice_sites [centre $lasts]
}

# RING NODE WRITE DATA
# held_wdata[5:3] on ring_clk and access_wdata[5:3] on clk widen the node's write path from
# three bits to six, with the selects of bits 0 to 2. The only spare flops on ring_clk stand in
# the islands by the top ring node, so each new held flop takes the one of those nearest the
# write path, and its access flop the nearest one on clk; each flop's mux gate stands beside it,
# so that no flop's output or D crosses between islands. The four selects reach these gates
# through one spare BUFx4 each, placed beside the node's own selects, since the islands may
# stand 20 um and more from them (a weaker spare there broke the slew limit on the tile views
# with spare cells, fence trial 5b). Each packet bit is taken
# in complement from its ring entry flop's QN, through a spare buffer about halfway, so that the
# held flop's AOI22 loads the true value; the access flop's AOI22 takes the held flop's QN, and
# an inverter beside the access flop gives the value to the fence register's write side.

lassign [enable_mux [register u_ring_node_top.g_write.held_wdata\[0\]]] ring_hold ring_load
lassign [enable_mux [register u_ring_node_top.access_wdata\[0\]]] core_hold core_load
set access_data {}
for {set bit 0} {$bit < 3} {incr bit} {
    set value [true_value [register u_ring_node_top.access_wdata\[$bit\]]]
    if {$value eq ""} {
        error "fence_patch: access_wdata\[$bit\] has no inverter on its QN"
    }
    lappend access_data $value
}

# $(buffer NAME NET SITE): a copy of the net from the free spare nearest SITE that drives at
# least as much as a BUFx2: a BUFx2, an OR2x2 or AND2x2 with both inputs on the net, or a BUFx4.
# The BUFx4s are the repeaters of the long nets across the spine, so one is taken only where it
# is 30 um nearer than any of the others.
proc buffer {name net site} {
    lassign $site x y
    set best ""
    foreach kind {buf or2 and2 bufstrong} penalty {0 0 0 30} {
        foreach inst [dict get $::free_spares $kind] {
            lassign [location $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y) + $penalty * $::dbu}]
            if {$best eq "" || $distance < $best_distance} {
                set best $kind
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "fence_patch: no free spare buffer for $name"
    }
    if {$best in {or2 and2}} {
        return [gate $best $name [list A $net B $net] $site]
    }
    return [gate $best $name [list A $net] $site]
}

# $(flop_at INST NAME D): the spare scan flop INST takes the net on D, as flop does.
proc flop_at {inst name d} {
    release [$inst findITerm D]
    [$inst findITerm D] connect $d
    lappend ::fence_registers [list $name [$inst getName] value]
    return [pin_net $inst QN]
}

set ring_site [location [driver $ring_load]]
set core_site [location [driver $core_load]]
set ring_load_far [gate bufstrong ring_load_far [list A $ring_load] $ring_site]
set ring_hold_far [gate bufstrong ring_hold_far [list A $ring_hold] $ring_site]
set core_load_far [gate bufstrong core_load_far [list A $core_load] $core_site]
set core_hold_far [gate bufstrong core_hold_far [list A $core_hold] $core_site]
for {set bit 3} {$bit < 6} {incr bit} {
    set held_flop [take_spare ring_flop [list $write_site]]
    set held_site [location $held_flop]
    set packet_value_n [pin_net [register u_ring_entry.packet_data\[$bit\]] QN]
    lassign [location [driver $packet_value_n]] px py
    set packet_bit_n [buffer packet_$bit $packet_value_n \
        [list [expr {($px + [lindex $held_site 0]) / 2}] [expr {($py + [lindex $held_site 1]) / 2}]]]
    set held_d [gate aoi22 held_wdata_${bit}_d [list A1 $ring_load_far A2 $packet_bit_n B1 $ring_hold_far] $held_site]
    set held_n [flop_at $held_flop held_wdata_$bit $held_d]
    [[driver $held_d] findITerm B2] connect $held_n
    set access_flop [take_spare clk_flop [list $held_site]]
    set access_site [location $access_flop]
    set access_d [gate aoi22 access_wdata_${bit}_d [list A1 $core_load_far A2 $held_n B1 $core_hold_far] $access_site]
    set access_n [flop_at $access_flop access_wdata_$bit $access_d]
    [[driver $access_d] findITerm B2] connect $access_n
    lappend access_data [gate inv access_wdata_$bit [list A $access_n] $access_site]
}

# FENCE REGISTER
# Written at address 0x11 when the access is a write, and cleared by the core reset.

set valid_n [pin_net [register u_ring_node_top.access_valid] QN]
set write_n [pin_net [register u_ring_node_top.access_write] QN]
# The net of a buffer tree, from its root, whose driver lies nearest the site.
proc tree_near {root site} {
    set nets [list $root]
    set best ""
    set best_distance 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        lassign [location [driver $net]] x y
        set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [master_of $inst]]} {
                lappend nets [pin_net $inst Y]
            }
        }
    }
    return $best
}

# The core reset of the top registers is west_rst_n, whose QN is high in reset. Its buffer tree
# is searched for the net nearest the decode, so that the fence takes the reset where it is.
proc reset_near {site} {
    tree_near [pin_net [register west_rst_n] QN] $site
}

# The address match is kept in a flop of its own, loaded with the top ring node's access address
# from held_address on start, so that the write enable and the read select start one gate after
# a flop. Its value always equals the match of access_address, which it is loaded beside.
set held {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend held [pin_net [register u_ring_node_top.held_address\[$bit\]] QN]
}
lassign $held a0 a1 a2 a3 a4 a5 a6 a7
set ones [gate nor2 address_ones [list A $a0 B $a4] $address_site]
set low_0 [gate nand2 address_low_0 [list A $a1 B $a2] $address_site]
set low_1 [gate nand2 address_low_1 [list A $a3 B $a5] $address_site]
set low_2 [gate nand2 address_low_2 [list A $a6 B $a7] $address_site]
set low [gate nor2 address_low [list A $low_0 B $low_1] $address_site]
set partial_n [gate nand2 address_partial [list A $low B $ones] $address_site]
set held_match [gate nor2 held_match [list A $partial_n B $low_2] $address_site]
set held_match_n [gate inv held_match_n [list A $held_match] $address_site]
set match_d [gate aoi22 fence_match_d [list A1 $core_load A2 $held_match_n B1 $core_hold] $address_site]
set selected_n [flop clk_flop fence_match $match_d $address_site]
[[driver $match_d] findITerm B2] connect $selected_n
set selected [gate inv fence_selected [list A $selected_n] $address_site]
set access_write [gate nor2 access_write [list A $valid_n B $write_n] $address_site]
set load_n [gate nand2 fence_load_n [list A $access_write B $selected] $address_site]

# The register stands in the dispatcher's fence, where it steers the lanes, and the write
# reaches it across the spine as seven nets: the write data and the write enable. The reset is
# folded in beside the flops, from west_rst_n's tree there: the register loads on a write or a
# reset, and takes zero on a reset, so each bit is one AOI22 at its flop of the complement of
# the next value, a NAND2 of the write data and the released reset. The read path takes the
# flop's QN.
set reset [reset_near $dispatcher_site]
set released [gate inv fence_released [list A $reset] $dispatcher_site]
set load_any [gate nand2 fence_load_any [list A $load_n B $released] $dispatcher_site]
set keep [gate inv fence_keep [list A $load_any] $dispatcher_site]
set load_drive [gate bufstrong fence_load_drive [list A $load_any] $dispatcher_site]
set keep_drive [gate bufstrong fence_keep_drive [list A $keep] $dispatcher_site]
set fence_d_n {}
set fence_n {}
for {set bit 0} {$bit < 6} {incr bit} {
    set data_n [gate nand2 fence_${bit}_data_n [list A [lindex $access_data $bit] B $released] $dispatcher_site]
    set d [gate aoi22 fence_${bit}_d [list A1 $load_drive A2 $data_n B1 $keep_drive] $dispatcher_site]
    set value_n [flop clk_flop fence_$bit $d $dispatcher_site]
    [[driver $d] findITerm B2] connect $value_n
    lappend fence_n $value_n
    lappend fence_d_n $data_n
}

# READ PATH
# rdata takes the answer while answered is high. A read of FENCE adds its bits to bits 0 to 5 of
# what rdata would take, which are zero for that address: D becomes D | answered & read & FENCE.
set rdata_hold [driver [pin_net [register u_ring_node_top.rdata\[3\]] D]]
if {![string match NOR2* [master_of $rdata_hold]] || [pin_net $rdata_hold A] ne [pin_net [register u_ring_node_top.rdata\[3\]] QN]} {
    error "fence_patch: rdata\[3\] is not held by a NOR2 of its QN and answered"
}
# The select is taken ahead of the buffers that repair put on it.
set answered [unbuffered [pin_net $rdata_hold B]]
# A read of FENCE is the match while id_selected is low. The read select's complement,
# !(match & !id_selected), is one NAND2 of the match and id_selected's QN, beside that flop.
set id_register [register u_top_registers.id_selected]
set read_n [gate nand2 fence_read_n [list A $selected B [pin_net $id_register QN]] [location $id_register]]
# Every bit's new logic stands beside its rdata flop, in the base's three islands by the read
# data registers, and takes answered from a spare BUFx4 of its own beside the root of answered's
# buffer tree (Xf), which the repeaters below carry across the spine. The fence so adds one pin
# to the base's tree and no load to the copies that the base's own rdata paths use: loading the
# new gates onto those copies slowed the base's paths by 44 ps, and gates in islands 40 um and
# more from the flops cost up to 178 ps (fence trials 5e to 5g, on the tile views with spare
# cells, before the base had islands by the rdata flops).
# - A bit whose old D comes through repair's buffers across the spine takes an AO22 after
#   them: D = old | Xf & read & FENCE, with read & FENCE a NOR2 of the read select's
#   complement and the FENCE flop's QN.
# - A bit that rdata holds through a NOR2 of its QN and a copy X of answered takes
#   X ? read & FENCE : rdata in one spare OAI22 in that NOR2's place, which then drives nothing:
#       D = !((X | QN) & (!(Xf & read) | FENCE_QN))
#   so the late X passes one gate, as it passed the NOR2 before. One NAND2 of Xf and read
#   serves these bits.
set rdata_site [centre [lmap bit {0 1 2 3 4 5} {register u_ring_node_top.rdata\[$bit\]}]]
set answer_copy [gate bufstrong answered_copy [list A $answered] [location [driver $answered]]]
set answers {}
set answer_read_n ""
for {set bit 0} {$bit < 6} {incr bit} {
    set rdata [register u_ring_node_top.rdata\[$bit\]]
    set old [pin_net $rdata D]
    set first [driver $old]
    set site [location $rdata]
    if {[string match BUF* [master_of $first]]} {
        set shown [gate nor2 fence_${bit}_read [list A $read_n B [lindex $fence_n $bit]] $site]
        lappend answers $shown
        rewire $rdata D [gate ao22 rdata_$bit [list A1 $answer_copy A2 $shown B1 $old B2 $old] $site]
        continue
    }
    if {![string match NOR2* [master_of $first]] || [pin_net $first A] ne [pin_net $rdata QN]} {
        error "fence_patch: rdata\[$bit\] is neither buffered nor held by a NOR2 of its QN"
    }
    set copy [pin_net $first B]
    if {[unbuffered $copy] ne $answered} {
        error "fence_patch: rdata\[$bit\] is held by [[driver $copy] getName], not by a copy of answered"
    }
    if {$answer_read_n eq ""} {
        set read [gate inv fence_read [list A $read_n] $rdata_site]
        set answer_read_n [gate nand2 answer_read_n [list A $answer_copy B $read] $rdata_site]
    }
    rewire $rdata D [gate oai22 rdata_$bit [list A1 $copy A2 [pin_net $rdata QN] B1 $answer_read_n B2 [lindex $fence_n $bit]] $site]
}

# DISPATCHER
# A split pair's choices are held off through MIRROR's pins of their last gates, which take the
# pair's compared term instead, and the pair's forcing terms then set the choice of the unfenced
# tile.

set pairs 3
set compared {}
set compared_n {}
set force_odd_n {}
set force_even_n {}

# The FENCE terms of each pair are kept in spare flops of their own beside the choice gates,
# loaded with the terms of the written data on a write or a reset and holding their own value
# otherwise, as the FENCE flops are: an AOI22 of the complement of the next term and the flop's
# QN, selected by the write. A flop so holds its term, and its QN the term's complement, which
# MIRROR then joins in one gate at its use, as MIRROR's own value did in the mirroring revision.
# These gates and flops stand beside the pair's MIRROR flop.
#     same = even == odd,  to_odd = even & !odd,  to_even = odd & !even
#     compared = MIRROR & same       force_odd_n = !(MIRROR & to_odd)
for {set pair 0} {$pair < $pairs} {incr pair} {
    set mirror_register [register u_top_registers.mirror_enable\[$pair\]]
    set mirror_n [pin_net $mirror_register QN]
    set pair_site [lindex $choice_sites $pair]
    set even_data_n [lindex $fence_d_n [expr {2 * $pair}]]
    set odd_data_n [lindex $fence_d_n [expr {2 * $pair + 1}]]
    set even_data [gate inv pair${pair}_even_value [list A $even_data_n] $dispatcher_site]
    set odd_data [gate inv pair${pair}_odd_value [list A $odd_data_n] $dispatcher_site]
    set held {}
    foreach {name data_n} [list \
        differ [gate xor2 pair${pair}_differ_data [list A $even_data_n B $odd_data_n] $dispatcher_site] \
        odd_n [gate nand2 pair${pair}_odd_data [list A $even_data B $odd_data_n] $dispatcher_site] \
        even_n [gate nand2 pair${pair}_even_data [list A $odd_data B $even_data_n] $dispatcher_site]] {
        set flop [take_spare clk_flop [list $pair_site]]
        set d [gate aoi22 pair${pair}_${name}_d [list A1 $load_drive A2 $data_n B1 $keep_drive] [location $flop]]
        dict set held $name [flop_at $flop pair${pair}_$name $d]
        [[driver $d] findITerm B2] connect [dict get $held $name]
    }
    # MIRROR's QN drives the fence's gates through one spare buffer, so that its own loads keep
    # the edge that they had.
    set mirror_drive [gate bufstrong pair${pair}_mirror_n [list A $mirror_n] $pair_site]
    lappend compared [gate nor2 pair${pair}_compared [list A $mirror_drive B [dict get $held differ]] $pair_site]
    lappend compared_n [gate or2 pair${pair}_compared_n [list A $mirror_drive B [dict get $held differ]] $pair_site]
    lappend force_odd_n [gate or2 pair${pair}_force_odd_n [list A $mirror_drive B [dict get $held odd_n]] $pair_site]
    lappend force_even_n [gate or2 pair${pair}_force_even_n [list A $mirror_drive B [dict get $held even_n]] $pair_site]
}

# Each choice's last gate takes MIRROR's value, from any inverter of its QN, or the QN itself
# on one pin.
for {set pair 0} {$pair < $pairs} {incr pair} {
    set mirror_n [pin_net [register u_top_registers.mirror_enable\[$pair\]] QN]
    set mirror_values {}
    set copies [list $mirror_n]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [master_of [$iterm getInst]]
            if {[string match INV* $master]} {
                lappend mirror_values [pin_net [$iterm getInst] Y]
            } elseif {[string match BUF* $master]} {
                lappend copies [pin_net [$iterm getInst] Y]
            }
        }
    }
    foreach side {even odd} {
        set choice [lindex [dict get [lane_choices 0 $side] $pair] 1]
        set gates [list [driver $choice]]
        if {[string match INV* [master_of [lindex $gates 0]]]} {
            lappend gates [driver [pin_net [lindex $gates 0] A]]
        }
        set found 0
        foreach gate $gates {
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [unbuffered [$iterm getNet]]
                if {$net in $mirror_values} {
                    rewire $gate [[$iterm getMTerm] getName] [lindex $compared $pair]
                    incr found
                } elseif {$net eq $mirror_n} {
                    rewire $gate [[$iterm getMTerm] getName] [lindex $compared_n $pair]
                    incr found
                }
            }
        }
        if {$found != 1} {
            error "fence_patch: the $side choice of pair $pair takes MIRROR on $found pins"
        }
    }
}

# Each choice of a split pair is held off through the MIRROR pin of the gate ahead of its last
# inverter, and the pair's forcing term then enters in place of that inverter: a spare NAND2 of
# the held-off value and the inverted forcing term takes the choice's loads, so the loop keeps its
# depth. The even choice takes force_even, where the odd tile is fenced, and the odd choice
# force_odd. The gate that it stands in for keeps its inputs and drives nothing. A choice whose
# last gate is an AND2 takes a spare AO22 in its place in the same way, with the forcing term on
# both B pins, and any other takes the forcing term through a spare OR2 after it.
for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach side {even odd} forcing_n [list [lindex $force_even_n $pair] [lindex $force_odd_n $pair]] {
        set choice [lindex [dict get [lane_choices 0 $side] $pair] 1]
        set last [driver $choice]
        set loads {}
        foreach iterm [$choice getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[string match INV* [master_of $last]]} {
            set forced [gate nand2 pair${pair}_${side}_ahead [list A [pin_net $last A] B $forcing_n] [location $last]]
        } elseif {[string match AND2* [master_of $last]]} {
            set forcing [gate inv pair${pair}_${side}_force [list A $forcing_n] [location $last]]
            set forced [gate ao22 pair${pair}_${side}_ahead [list A1 [pin_net $last A] A2 [pin_net $last B] \
                B1 $forcing B2 $forcing] [location $last]]
        } else {
            set forcing [gate inv pair${pair}_${side}_force [list A $forcing_n] [location $last]]
            set forced [gate or2 pair${pair}_${side}_ahead [list A $choice B $forcing] [location [[lindex $loads 0] getInst]]]
        }
        foreach iterm $loads {
            rewire [$iterm getInst] [[$iterm getMTerm] getName] $forced
        }
    }
}

# REPEATERS
# Loads more than 40 um from their driver go onto a chain of spare buffers, the first beside the
# driver and then one about every 90 um, so that no gate drives a long wire beside its near
# loads. A scan input stays where it is. A step with no free buffer within 45 um of its site is
# left out, and loads whose middle lies within 40 um of the driver take no chain. The spine's
# islands stand about 44 um apart, so a radius of 25 um left steps between them without a
# buffer, and one BUFx2 drove the read select 219 um (fence trial 5h). A BUFx2, or an AND2x2 or
# OR2x2 with both inputs on the net, which drive as much, is taken only where no BUFx4 stands
# 60 um nearer: with BUFx4 and BUFx2 alone the read select's NAND2 drove its chain's third
# buffer directly, and sign-off found its slew at 365 ps (run signoff-11, mapping 5j).
proc take_buffer {site} {
    lassign $site x y
    set best ""
    set best_distance 0
    foreach kind {bufstrong buf and2 or2} penalty {0 60 60 60} {
        foreach inst [dict get $::free_spares $kind] {
            lassign [location $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y) + $penalty * $::dbu}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set best_kind $kind
            }
        }
    }
    if {$best eq "" || $best_distance - ($best_kind eq "bufstrong" ? 0 : 60 * $::dbu) > 45 * $::dbu} {
        return ""
    }
    return $best_kind
}

proc repeat {net} {
    set driver [driver $net]
    lassign [location $driver] x y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        lassign [location [$iterm getInst]] lx ly
        if {abs($lx - $x) + abs($ly - $y) > 40 * $::dbu} {
            lappend far $iterm
        }
    }
    if {![llength $far]} return
    lassign [centre [lmap iterm $far {$iterm getInst}]] tx ty
    set length [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$length < 40 * $::dbu} return
    set count [expr {1 + int($length / (90.0 * $::dbu))}]
    set source $net
    set placed 0
    for {set step 0} {$step < $count} {incr step} {
        set site [list [expr {round($x + ($tx - $x) * $step / double($count))}] [expr {round($y + ($ty - $y) * $step / double($count))}]]
        set kind [take_buffer $site]
        if {$kind eq ""} continue
        set pins [expr {$kind in {and2 or2} ? [list A $source B $source] : [list A $source]}]
        set source [gate $kind [$net getName]_repeat_$step $pins $site]
        incr placed
    }
    if {!$placed} return
    set count $placed
    foreach iterm $far {
        release $iterm
        $iterm connect $source
    }
    lappend ::repeated [list [$net getName] $count [expr {round($length / double($::dbu))}]]
}
set repeated {}
# answered is the base's net, which repair buffered already; moving its far loads onto spare
# buffers put a slow BUFx4 into the base's own path to rdata (fence trial 5c), so it is left as
# it is.
set checked [concat $access_data [list $load_n $selected $selected_n $read_n $answer_copy] $answers $fence_d_n $fence_n]
foreach net [lsort -unique $checked] {
    repeat $net
}

# RECORDS
set record [open [report_file fence_patch.txt] w]
foreach entry $used {
    puts $record "spare [join $entry]"
}
foreach entry $fence_registers {
    puts $record "register [join $entry]"
}
foreach entry $rewired {
    puts $record "rewired $entry"
}
close $record
set kinds [dict create]
foreach entry $used {
    dict incr kinds [lindex $entry 1]
}
foreach entry $repeated {
    puts "fence_patch: [lindex $entry 0] repeated by [lindex $entry 1] buffers over [lindex $entry 2] um"
}
puts "fence_patch: [llength $used] spare cells used ([join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]), [llength $rewired] pins moved"

save_stage patched
