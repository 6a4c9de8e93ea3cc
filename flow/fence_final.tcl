source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl
open_engine_clocked_stage routed
set block [ord::get_db_block]

# The fill of the mirroring revision stays, since no cell moved.
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [report_file fence_final_drc.rpt]

save_stage final
write_verilog $::env(FLOW_STAGE_DIR)/final.v

# PARASITICS FOR HAND-OFF
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_STAGE_DIR)/final.spef

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_clock_skew -digits 1
report_corners fence_final
report_design_area

# CHANGES AGAINST THE MIRRORING REVISION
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
set report [open [report_file fence_changes.txt] w]
dict for {kind cells} $changes {
    foreach cell $cells {
        puts $report "$kind [join $cell]"
    }
}
close $report
set added [llength [dict get $changes added]]
set moved [llength [dict get $changes moved]]
set removed [llength [dict get $changes removed]]
set resized [llength [dict get $changes resized]]
puts [format "fence changes: %d cells added, %d removed, %d resized, %d moved" $added $removed $resized $moved]

# LANDING GATES
# A change in metal alone adds, removes, resizes and moves no cell. A pin over its slew,
# capacitance or fanout limit stops it too, since sign-off's electrical check fails on it.
set report [open [report_file fence_final_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set report [open [report_file fence_final_limits.rpt]]
set limit_misses [regexp -all -line {\(VIOLATED\)\s*$} [read $report]]
close $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "fence final gates: %d router markers, %d pins over a limit, worst setup %.1f ps, worst hold %.1f ps, %d cells changed" \
    $markers $limit_misses $setup $hold [expr {$added + $removed + $resized + $moved}]]
if {$markers > 0 || $limit_misses > 0 || $setup < 0 || $hold < 0 || $added + $removed + $resized + $moved > 0} {
    error "the fence engine has router markers, a pin over a limit, negative slack or a changed cell"
}
