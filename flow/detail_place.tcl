source [file dirname [info script]]/common.tcl
open_stage scan_stitch

set block [ord::get_db_block]

# ELECTRICAL REPAIR
# scan_en and test_mode are held by case analysis, so they are buffered only when asked.
estimate_parasitics -placement
repair_design -case_ports

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
# Slow corner, functional mode, ideal clocks: the tree is not built yet.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > [report_file placed_setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > [report_file placed_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_limits.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CELL COUNTS
set counts [dict create cells 0 taps 0 macros 0 slvt 0 flops 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
        if {[string match SDF* $name]} { dict incr counts flops }
    }
}
set summary [open [report_file placed_summary.txt] w]
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $summary
report_design_area

save_stage placed
