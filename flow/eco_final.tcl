source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl
open_engine_clocked_stage routed
set block [ord::get_db_block]

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [report_file eco_final_drc.rpt]

save_stage final
write_verilog $::env(FLOW_STAGE_DIR)/final.v

# PARASITICS FOR HAND-OFF
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_STAGE_DIR)/final.spef

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_clock_skew -digits 1
report_corners eco_final
report_design_area

# CHANGES AGAINST THE BASE
# Fill is left out of the count. A resized cell has another master under its name, and a moved
# one another place or orientation.
set base [read_base_cells]
set changes [dict create added {} removed {} resized {} moved {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    if {![dict exists $base $name]} {
        dict lappend changes added [list $name $master]
        continue
    }
    lassign [dict get $base $name] old_master x y orient
    if {$master ne $old_master} {
        dict lappend changes resized [list $name $old_master $master]
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict lappend changes moved [list $name $x $y $orient {*}[$inst getLocation] [$inst getOrient]]
    }
    dict unset base $name
}
dict for {name entry} $base {
    dict lappend changes removed [list $name [lindex $entry 0]]
}
set report [open [report_file eco_changes.txt] w]
dict for {kind cells} $changes {
    foreach cell $cells {
        puts $report "$kind [join $cell]"
    }
}
close $report
set added [llength [dict get $changes added]]
set moved [llength [dict get $changes moved]]
puts [format "eco changes: %d cells added, %d removed, %d resized, %d moved" $added \
    [llength [dict get $changes removed]] [llength [dict get $changes resized]] $moved]

# LANDING GATES
# The specification allows 250 cells added or moved in the top. The self-test lowers the budget
# through FLOW_ECO_CELL_BUDGET to see the gate fail.
set budget 250
if {[info exists ::env(FLOW_ECO_CELL_BUDGET)]} {
    set budget $::env(FLOW_ECO_CELL_BUDGET)
}
set report [open [report_file eco_final_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco final gates: %d router markers, worst setup %.1f ps, worst hold %.1f ps, %d cells added or moved" \
    $markers $setup $hold [expr {$added + $moved}]]
if {$markers > 0 || $setup < 0 || $hold < 0 || $added + $moved > $budget} {
    error "the ECO engine has router markers, negative slack or more than $budget cells added or moved"
}
