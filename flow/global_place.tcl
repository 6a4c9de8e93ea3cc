source [file dirname [info script]]/common.tcl
open_stage scan_swap

# The cells take about a third of the free rows, so a target density of 0.6 keeps the hub
# compact without crowding it.
global_placement -timing_driven -density 0.6

estimate_parasitics -placement
report_wns > [report_file global_place_wns.rpt]
save_stage global_place
