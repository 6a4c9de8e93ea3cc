set step $::env(FLAT_STEP)

# PLACED ENGINE
# Until the engine is routed, its netlist and wires come from the placed database. The wires
# are estimated from the placement, and the clocks have no tree yet.
if {$step eq "export"} {
    source [file join [file dirname [info script]] .. flow engine_open.tcl]
    open_engine_stage placed
    estimate_parasitics -placement -spef_file $::env(FLAT_EXPORT_SPEF)
    write_verilog $::env(FLAT_EXPORT_NETLIST)
    exit 0
}

# VERDICT
# The sessions' items are judged against the pending rows of flat timing, as the sign-off
# command judges its own: a listed failure is open, and a row under which nothing fails fails.
# A key without a colon is an own row, and it starts with the check that judges it. Flat
# timing takes the flat_ rows.
proc read_items {path} {
    if {![file exists $path]} {
        error "no results in $path"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
        error "$path ends early, so its session did not finish"
    }
    return [lrange $lines 0 end-1]
}

if {$step eq "verdict"} {
    set own_prefixes {tile_ engine_ flat_ scan_shift_ four_state_}
    set rows {}
    set file [open $::env(FLAT_PENDING)]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s*(.*)$} $line -> key reason] || [string match #* $key]} continue
        if {[string first : $key] >= 0} {
            set name [lindex [split $key :] 0]
            if {$name eq "own" || [regexp "^([join $own_prefixes |])" $name]} {
                error "$::env(FLAT_PENDING): $key looks like an own row, and own keys have no colon"
            }
            continue
        }
        if {![regexp {^[a-z0-9*]+(_[a-z0-9*]+)*$} $key] || ![regexp "^([join $own_prefixes |])" $key]} {
            error "$::env(FLAT_PENDING): unreadable own key $key, expected one of [join $own_prefixes {..., }]... in lower case"
        }
        if {![string match flat_* $key]} continue
        if {$reason eq ""} {
            error "$::env(FLAT_PENDING): $key gives no reason"
        }
        lappend rows [list $key $reason]
    }
    close $file

    set used [dict create]
    set passed 0
    set failed 0
    set opened 0
    set inputs {}
    set figures {}
    set verdicts {}
    foreach path $::env(FLAT_RESULTS) {
        foreach line [read_items $path] {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                input {
                    if {[lindex $fields 1] ni $inputs} { lappend inputs [lindex $fields 1] }
                }
                figure {
                    lappend figures [lindex $fields 1]
                }
                item {
                    if {[llength $fields] != 4 || [lindex $fields 2] ni {pass fail}} {
                        error "$path: unreadable line: $line"
                    }
                    lassign $fields kind item ok text
                    if {$ok eq "pass"} {
                        lappend verdicts "pass  $item  $text"
                        incr passed
                        continue
                    }
                    set reason ""
                    foreach row $rows {
                        lassign $row key row_reason
                        if {[string match $key $item]} {
                            dict set used $key 1
                            if {$reason eq ""} { set reason $row_reason }
                        }
                    }
                    if {$reason ne ""} {
                        lappend verdicts "OPEN  $item  $text \[open: $reason\]"
                        incr opened
                    } else {
                        lappend verdicts "FAIL  $item  $text"
                        incr failed
                    }
                }
                default {
                    error "$path: unreadable line: $line"
                }
            }
        }
    }
    if {![llength $verdicts]} {
        error "no results to judge"
    }
    foreach row $rows {
        set key [lindex $row 0]
        if {![dict exists $used $key]} {
            lappend verdicts "FAIL  pending/$key  nothing fails under this row: remove the row"
            incr failed
        }
    }
    foreach input $inputs {
        puts "input  $input"
    }
    foreach figure $figures {
        puts "info  $figure"
    }
    puts [join $verdicts \n]
    puts "$opened open"
    puts "$passed passed, $failed failed"
    if {$failed > 0} {
        puts "flat timing: FAIL"
        exit 1
    }
    puts "flat timing: [expr {$opened > 0 ? "OPEN" : "PASS"}]"
    exit 0
}

# ONE MODE, ONE CORNER
if {$step ne "time"} {
    error "unknown step $step"
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set corner_tag [dict get {slow ss fast ff} $corner]
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set results [open $::env(FLAT_ITEMS).part w]

proc result {args} {
    puts $::results [join $args \t]
}

proc item {name ok text} {
    result item ${name}_${::mode}_${::corner_tag} [expr {$ok ? "pass" : "fail"}] $text
}

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
if {![link_design $::env(FLAT_TOP) -no_black_boxes]} {
    error "a cell of the netlists is in no Liberty file"
}

set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)" *]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
    error "[llength $tiles] copies of $::env(FLAT_TILE) in the engine, not $::env(FLAT_TILE_COUNT)"
}
result input "tile netlist $::env(FLAT_TILE_NETLIST), SPEF at $corner $::env(FLAT_TILE_SPEF)"
result input "engine netlist $::env(FLAT_ENGINE_NETLIST), SPEF at $corner $::env(FLAT_ENGINE_SPEF)"
result input "clocks $::env(FLAT_CLOCKS), constraints $::env(FLAT_SDC)"

# PARASITICS
# A SPEF that names a pin or a node the netlist lacks was written from another layout, so
# any warning while one is read stops the run.
proc read_parasitics {args} {
    with_output_to_variable captured { read_spef {*}$args }
    puts -nonewline $captured
    if {[regexp {WARNING|ERROR} $captured]} {
        error "read_spef $args does not fit the netlist"
    }
}

read_parasitics $::env(FLAT_ENGINE_SPEF)
foreach tile $tiles {
    read_parasitics -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# SLACK
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/setup_end.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/setup_worst.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/hold_end.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $report_dir/hold_worst.rpt

foreach {side label} {max setup min hold} {
    set slack [worst_slack -$side]
    if {abs($slack) > 1e6} {
        error "no $label check in mode $mode at $corner"
    }
    item flat_$label [expr {$slack >= 0}] [format "%s at %s: worst %s slack %.1f ps" $mode $corner $label $slack]
}

# TILE BOUNDARY
# A path that crosses a tile edge passes one of the tiles' own pins.
set boundary [get_pins -of_objects $tiles]
set crossing $report_dir/crossing.rpt
report_checks -path_delay max -through $boundary -group_path_count 10 -format end -digits 1 > $crossing
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1 >> $crossing
report_checks -path_delay min -through $boundary -group_path_count 10 -format end -digits 1 >> $crossing
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1 >> $crossing
foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no $label path crosses a tile edge in mode $mode at $corner"
    }
    set worst [lindex $ends 0]
    set start [get_full_name [[[$worst path] start_path] pin]]
    set finish [get_full_name [[$worst path] pin]]
    result figure [format "%s %s at %s: worst across a tile edge %.1f ps, %s to %s" \
        $mode $label $corner [sta::time_sta_ui [$worst slack]] $start $finish]
}

# ANNOTATION
# A driver counts only where its net has loads and no constant. Clock nets are left out while
# clocks are ideal, because the timer then reads no wire on them.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $name
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {$::env(FLAT_CLOCKS) eq "ideal" && [sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [sta::net_load_pins $net]]} continue
    lappend missing $name
}
set file [open $report_dir/unannotated.rpt w]
puts $file [join $missing \n]
close $file
set text "$mode at $corner: [llength $missing] loaded drivers without full parasitics"
if {[llength $missing]} {
    append text ", such as [lrange $missing 0 2]"
}
item flat_parasitics [expr {[llength $missing] == 0}] $text

result end
close $results
file rename -force $::env(FLAT_ITEMS).part $::env(FLAT_ITEMS)
