# One corner a session: the slow one for setup, the fast one for hold.
set corner $::env(WORST_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(FLOW_LIBS) : $::env(FLOW_FAST_LIBS)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FLOW_STAGE_DIR)/final.odb
read_spef $::env(FLOW_STAGE_DIR)/final.spef

# The reset bounds take the mean clock arrival as a number when the constraints are read, so
# they are read once the wires are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set check [expr {$corner eq "slow" ? "max" : "min"}]
set report $::env(WORST_REPORT)

# WORST PATHS
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay $check -group_path_count 1 -digits 1 >> $report

# LOOPS
# Each loop is named by the registers that close it.
foreach {loop pattern} $::env(WORST_LOOPS) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        error "worst_paths: no register matches $pattern for the $loop loop"
    }
    set slack [get_property [lindex [find_timing_paths -path_delay $check -to $cells -group_path_count 1] 0] slack]
    set line [format "loop %s %s slack %.1f ps over %d registers" $loop $check $slack [llength $cells]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
    report_checks -path_delay $check -to $cells -group_path_count 1 -digits 1 >> $report
}
