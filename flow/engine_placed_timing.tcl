source [file dirname [info script]]/engine_open.tcl
open_engine_stage placed

# TIMING
# Clocks are still ideal, and wires are estimated from the placement.

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > [report_file placed_setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file placed_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_electrical.txt]
report_failing_paths -format tsv -file [report_file placed_failing.tsv]

# TILE BOUNDARY
# Paths into the tiles end at their timing view's checks, and paths out of them start at its
# clock-to-output arcs.

set tiles [get_cells -filter "ref_name == wmr_tile" *]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set boundary [report_file placed_tiles.txt]
report_checks -path_delay max -to $tile_inputs -group_path_count 20 -format end -digits 1 > $boundary
report_checks -path_delay max -through $tile_outputs -group_path_count 20 -format end -digits 1 >> $boundary
report_checks -path_delay min -to $tile_inputs -group_path_count 10 -format end -digits 1 >> $boundary
report_checks -path_delay min -through $tile_outputs -group_path_count 10 -format end -digits 1 >> $boundary
report_checks -path_delay max -to $tile_inputs -fields {slew cap fanout} -digits 1 >> $boundary
report_checks -path_delay max -through $tile_outputs -fields {slew cap fanout} -digits 1 >> $boundary

report_wns -digits 1 > [report_file placed_summary.txt]
report_tns -digits 1 >> [report_file placed_summary.txt]
report_worst_slack -max -digits 1 >> [report_file placed_summary.txt]
report_worst_slack -min -digits 1 >> [report_file placed_summary.txt]
report_design_area >> [report_file placed_summary.txt]
