source [file dirname [info script]]/corners.tcl
open_clocked_stage clock_tree

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design_with_test_ports

# SETUP AND HOLD
# The margins cover routing after this estimate and the few picoseconds by which hold inside
# the tile reads worse in flat timing of the engine. Hold into the SRAMs is padded with
# buffers in the channels beside their pins.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_corners cts
report_design_area
save_stage cts
