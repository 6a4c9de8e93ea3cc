source [file dirname [info script]]/engine_open.tcl
open_engine_clocked_stage clock_tree

# ELECTRICAL REPAIR
estimate_parasitics -placement
refresh_engine_constraints
repair_design_with_test_ports

# SETUP AND HOLD
# The tiles are seen through their routed views, so hold at their pins is final here but for
# the top's own wires. The flow's last hold slack and sign-off's agreed to 0.1 ps on the routed
# top (engine-5), so hold is repaired to 5 ps and ends that meet that get no further padding.
# With a 10 ps margin and the router's own padding of narrow ends, nearly every scan hop and
# port input took a buffer.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -hold_missed_only

join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
refresh_engine_constraints
report_clock_skew -digits 1
report_corners cts
report_design_area
save_stage cts
