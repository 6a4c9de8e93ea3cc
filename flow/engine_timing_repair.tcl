source [file dirname [info script]]/engine_open.tcl
open_engine_clocked_stage clock_tree

# ELECTRICAL REPAIR
estimate_parasitics -placement
refresh_engine_constraints
repair_design_with_test_ports

# SETUP AND HOLD
# The tiles are seen through their routed views, so hold at their pins is final here but for
# the top's own wires.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
refresh_engine_constraints
report_clock_skew -digits 1
report_corners cts
report_design_area
save_stage cts
