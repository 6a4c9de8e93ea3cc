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

report_wns -digits 1 > [report_file placed_summary.txt]
report_tns -digits 1 >> [report_file placed_summary.txt]
report_worst_slack -min -digits 1 >> [report_file placed_summary.txt]
report_design_area >> [report_file placed_summary.txt]
