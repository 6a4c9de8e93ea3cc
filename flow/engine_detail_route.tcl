source [file dirname [info script]]/engine_open.tcl
open_engine_clocked_stage global_route

# DETAILED ROUTE
detailed_route -output_drc [report_file detail_route_drc.rpt] -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1
save_stage routed

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_clock_skew -digits 1
report_corners detail_route
