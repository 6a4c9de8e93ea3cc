source [file dirname [info script]]/engine_open.tcl
open_engine_clocked_stage cts

# GLOBAL ROUTE
# Signals on M2 to M7 and the tree on M4 to M7. The reserved M6 bands and the tiles are
# obstructions, so the spine and the channels carry every top wire below M7.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose

estimate_parasitics -global_routing
refresh_engine_constraints
report_corners global_route_first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design_with_test_ports -slew_margin 15
repair_timing -setup -setup_margin 5

# Hold moved by up to 5 ps from these routes to the routed wires in the engine-6 trial (scan and
# credit hops), and by up to 10 ps on the tile views with spare cells (engine-9 trial: a scan hop
# into g_queue[5] from +7.7 ps or more to -2.0 ps at SS, and the ld_tvalid input to -0.3 ps at
# FF), so the margin here is 12 ps.
repair_timing -hold -hold_margin 12 -hold_missed_only
join_fences
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
refresh_engine_constraints
check_placement -verbose
report_clock_skew -digits 1
report_corners global_route

check_antennas -report_file [report_file global_route_antenna.rpt]
report_design_area
save_stage global_route
