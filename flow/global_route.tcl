source [file dirname [info script]]/corners.tcl
open_clocked_stage cts

# GLOBAL ROUTE
# Signals on M2 to M6 and the tree on M4 to M6. The reserved M6 bands are obstructions from
# the floorplan, so no route enters them. The route stops with an error on any overflow.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_corners global_route_first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
# Routed wires load the nets more than this estimate, so the repair keeps a slew margin.
repair_design_with_test_ports -slew_margin 15
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement -verbose
report_clock_skew -digits 1
report_corners global_route

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file [report_file global_route_antenna.rpt]

report_design_area
save_stage global_route
