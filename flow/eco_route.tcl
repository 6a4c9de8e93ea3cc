source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl
open_engine_clocked_stage placed
set block [ord::get_db_block]

# CHANGED NETS
# A net whose pins differ from the base's loses its wires and is routed again. All other wires
# stay as the base has them.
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
puts "eco_route: [llength $changed] nets with new pins are routed again"
set file [open [report_file eco_rerouted_nets.txt] w]
puts $file [join $changed \n]
close $file

global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# DETAILED ROUTE
detailed_route -output_drc [report_file eco_route_drc.rpt] -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1

# REPAIR ON EXTRACTED WIRES
# The placement's estimate makes long new wires short, so the new logic is repaired once more
# on the routed wires. The nets whose pins this changes are routed again, and so is every net
# of a new cell, since the legaliser may have moved it.
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_corners eco_routed_first

set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental
repair_new_logic
legalise_new_cells

set base [read_base_cells]
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set new_pins [net_pins $net]
    set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $new_pins}]
    foreach iterm [$net getITerms] {
        if {![dict exists $base [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {!$touched} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: $rerouted nets routed again after the repair"
global_route -end_incremental
detailed_route -output_drc [report_file eco_route_drc.rpt] -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1
save_stage routed

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
refresh_engine_constraints
report_corners eco_routed
