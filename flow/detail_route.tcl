source [file dirname [info script]]/corners.tcl
open_clocked_stage global_route

# DETAILED ROUTE
# The guides come from the global route saved with the database. The time limit ends a route
# that does not converge, and leaves its violations in the report.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc [report_file detail_route_drc.rpt] -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1
save_stage routed

# ROUTED TIMING
# Extraction drops the router's patches, so it follows the saved database.
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
report_clock_skew -digits 1
report_corners detail_route
