source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl
open_engine_clocked_stage patched
set block [ord::get_db_block]

# CHANGED NETS
# Only the nets whose pins the patch changed lose their wires and are routed again. Every cell
# stays where it is, so nothing is legalised or repaired.
set base_pins [dict create]
set file [open $::env(FLOW_STAGE_DIR)/base_nets.txt]
while {[gets $file line] >= 0} {
    dict set base_pins [lindex $line 0] [lindex $line 1]
}
close $file

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "fence_route: [llength $changed] nets with new pins are routed again"
set file [open [report_file fence_rerouted_nets.txt] w]
puts $file [join $changed \n]
close $file

global_route -end_incremental -congestion_report_file [report_file fence_congestion.rpt]

detailed_route -output_drc [report_file fence_route_drc.rpt] -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1
save_stage routed

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_corners fence_routed
