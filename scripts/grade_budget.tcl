# Setup slack by path class on a finished level at SS in the functional mode, for the timing
# budget of the 1.25 GHz grade: for each class, the worst slack at the 1.11 GHz period and the
# number of end points whose slack is below the period's difference (100.9 ps), which are the
# ones that must find time. Classes are tried in order and named by their end points' pins, or by
# both ends.
foreach library $::env(FLOW_LIBS) {
    read_liberty $library
}
read_db $::env(FLOW_STAGE_DIR)/final.odb
read_spef $::env(FLOW_STAGE_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set step 100.9
set classes $::env(BUDGET_CLASSES)
set paths [find_timing_paths -path_delay max -slack_max $step -group_path_count 1000000 -endpoint_path_count 1]
set worst [dict create]
set count [dict create]
set examples [dict create]
set worst_from [dict create]
set worst_to [dict create]
foreach {name pattern} $classes {
    dict set count $name 0
}
dict set count other 0
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set class other
    foreach {name pattern} $classes {
        # START=>END names a class by both ends
        set start_pattern {}
        if {[regexp {^(.*)=>(.*)$} $pattern -> start_pattern pattern] && ![regexp -- $start_pattern $from]} {
            continue
        }
        if {[regexp -- $pattern $pin]} {
            set class $name
            break
        }
    }
    dict incr count $class
    if {$class eq "other" && [dict size $examples] < 12} {
        dict set examples $pin $slack
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set worst_from $class $from
        dict set worst_to $class $pin
    }
}
set report [open $::env(BUDGET_REPORT) w]
foreach class [dict keys $count] {
    set line [format "class %-12s end points below %.1f ps: %5d  worst %s" $class $step [dict get $count $class] \
        [expr {[dict exists $worst $class] ? [format "%+.1f ps" [dict get $worst $class]] : "none below"}]]
    puts $line
    puts $report $line
    if {[dict exists $worst $class]} {
        set line [format "      worst from %s to %s" [dict get $worst_from $class] [dict get $worst_to $class]]
        puts $line
        puts $report $line
    }
}
dict for {pin slack} $examples {
    set line [format "other %+.1f ps %s" $slack $pin]
    puts $line
    puts $report $line
}
close $report
if {![llength $paths]} {
    puts "grade_budget: no end point below $step ps"
}
