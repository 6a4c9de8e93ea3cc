source [file dirname [info script]]/common.tcl
set design $::env(FLOW_DESIGN)
set corner $::env(FLOW_VIEW_CORNER)
set views [file join $::env(FLOW_STAGE_DIR) views]
file mkdir $views

# ONE CORNER
# Only this corner's libraries are loaded, because with several corners in one session every
# view takes the slow corner's clock-to-output.
read_timing_views
read_db $::env(FLOW_STAGE_DIR)/final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model counts the driving cell of the clk port into every arc (about 25 ps), so the
# constraints are read from a copy without set_driving_cell. The level above drives the pins
# with its own cells, which its timing sees directly.
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file

set kept {}
set command ""
set dropped 0
foreach line $lines {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr dropped
    } else {
        append kept $command
    }
    set command ""
}
if {[string match *set_driving_cell* $kept]} {
    error "a set_driving_cell inside a block of $::env(FLOW_SDC) cannot be left out"
}
puts "timing view $corner: $dropped set_driving_cell commands left out"

set view_sdc $::env(FLOW_STAGE_DIR)/view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $kept
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# FINISHED LAYOUT
# The views come from the finished layout, so their arcs carry the insertion delay of the
# level's own tree, which the tree above allows for, and the wires as extracted.
extract_parasitics -ext_model_file $::env(FLOW_KIT_DIR)/rcx_patterns.rules -for_timing
report_clock_latency -digits 1 > [report_file view_${corner}_latency.rpt]
report_checks -path_delay max -format end -group_path_count 5 -digits 1 > [report_file view_${corner}_setup.rpt]
report_checks -path_delay min -format end -group_path_count 5 -digits 1 > [report_file view_${corner}_hold.rpt]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
