source [file dirname [info script]]/engine_open.tcl
open_engine_clocked_stage routed

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [report_file final_drc.rpt]

save_stage final
write_verilog $::env(FLOW_STAGE_DIR)/final.v

# PARASITICS FOR HAND-OFF
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_STAGE_DIR)/final.spef

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_clock_skew -digits 1
report_corners final
report_design_area

# LANDING GATES
set report [open [report_file final_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "final gates: %d router markers, worst setup %.1f ps, worst hold %.1f ps" \
    $markers $setup $hold]
if {$markers > 0 || $setup < 0 || $hold < 0} {
    error "the finished engine has router markers or negative slack"
}
