source [file dirname [info script]]/corners.tcl
open_clocked_stage routed

# FILL
# Filler cells only, because decap cells placed after routing can break spacing to the wires.
# Each threshold needs its own fillers, which keep the implant of its cells whole.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [report_file final_drc.rpt]

save_stage final
write_verilog $::env(FLOW_STAGE_DIR)/final.v

# PARASITICS FOR HAND-OFF
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_STAGE_DIR)/final.spef

# FINAL TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
report_clock_skew -digits 1
report_corners final
report_design_area

# UTILIZATION WITH AND WITHOUT THE SPARE CELLS
# Cells, taps and macros over the core area, fill left out, as the floorplan's target counts
# them. Spare cells and their tie cells are named spare_*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set used_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    }
}
set report [open [report_file utilization.txt] w]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "used_area_um2 %.1f" $used_area]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report "spare_cells $spare_cells"
puts $report [format "utilization_with_spares %.2f" [expr {100.0 * $used_area / $core_area}]]
puts $report [format "utilization_without_spares %.2f" [expr {100.0 * ($used_area - $spare_area) / $core_area}]]
close $report
puts [format "utilization: %.2f%% with the %d spare and tie cells (%.1f um2), %.2f%% without, against a target of 56%%" \
    [expr {100.0 * $used_area / $core_area}] $spare_cells $spare_area [expr {100.0 * ($used_area - $spare_area) / $core_area}]]

# LANDING GATES
# A landing fails on any router marker or negative slack in the finished tile.
set report [open [report_file final_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "final gates: %d router markers, worst setup %.1f ps, worst hold %.1f ps" \
    $markers $setup $hold]
if {$markers > 0 || $setup < 0 || $hold < 0} {
    error "the finished tile has router markers or negative slack"
}
