source [file dirname [info script]]/engine_open.tcl
open_engine_stage scan_swap
set block [ord::get_db_block]

# READY GATES
# Each ready output is its register ANDed with the raw reset pin of its domain. The gate takes
# that reset from a strong buffer of its own, fixed in the port strip beside the reset pin, so
# that repair builds the line to the gate alone. Left to the placer, the 530 um line from
# rst_n to the ld_tready gate shared the buffer tree that also feeds reset logic in the middle
# of the spine, and missed its bound by 1 to 7 ps.

set dbu [$block getDefUnits]
set site_width [expr {round(0.054 * $dbu)}]
set strip_offset [expr {round(2.16 * $dbu)}]

proc overlaps_placed {block cell} {
    set box [$cell getBBox]
    foreach inst [$block getInsts] {
        if {$inst eq $cell || ![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            return 1
        }
    }
    return 0
}

foreach {ready reset} {q_tready rst_n ld_tready rst_n ring_in_ready ring_rst_n} {
    set reset_port [$block findBTerm $reset]
    set reset_net [$reset_port getNet]
    set gate_pins {}
    foreach iterm [[[$block findBTerm $ready] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $reset_net} {
                lappend gate_pins [[$input getInst] getName]/[[$input getMTerm] getName]
            }
        }
    }
    if {[llength $gate_pins] != 1} {
        error "engine_global_place: $ready is not driven by one gate on $reset"
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $gate_pins \
        -buffer_name ${ready}_reset -net_name ${ready}_reset]]

    set pin [$reset_port getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "engine_global_place: no row beside the $reset pin"
    }
    set row_box [$row getBBox]
    $buffer setOrient [$row getOrient]
    set x [expr {[$row_box xMin] + $strip_offset}]
    $buffer setLocation $x [$row_box yMin]
    while {[overlaps_placed $block $buffer]} {
        incr x $site_width
        $buffer setLocation $x [$row_box yMin]
    }
    $buffer setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
# The spine's cells fill about a third of its rows. A target density of 0.6
# keeps each unit compact, and routability counts because every bus of the
# spine runs east and west on its few horizontal tracks.

global_placement -timing_driven -routability_driven -density 0.6

save_stage global_place
