source [file dirname [info script]]/common.tcl
set mode $::env(PLAIN_SDC_MODE)
set corner $::env(PLAIN_SDC_CORNER)
set record_file $::env(PLAIN_SDC_RECORD)
set sdc_file [file normalize $::env(FLOW_SDC)]

# FINISHED LAYOUT
read_timing_views
read_db $::env(FLOW_STAGE_DIR)/final.odb
read_spef $::env(FLOW_STAGE_DIR)/final.spef

# OBJECT NAMES
# Object lists are written back as names, buses whose bits are all listed as one pattern.
proc port_words {ports} {
    set bits {}
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            lappend names $name
        }
    }
    dict for {bus listed} $bits {
        set all [llength [get_ports -quiet "$bus\[*\]"]]
        if {[llength [lsort -unique $listed]] == $all} {
            lappend names "$bus\[*\]"
        } else {
            foreach bit [lsort -integer $listed] { lappend names "$bus\[$bit\]" }
        }
    }
    return "\[get_ports {[lsort -dictionary $names]}\]"
}

proc object_words {word} {
    if {[llength $word] == 0} { return "" }
    set kinds {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind]} { return "" }
        lappend kinds $kind
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} { error "mixed objects ($kinds) in one argument" }
    switch [lindex $kinds 0] {
        Port { return [port_words $word] }
        Pin { return "\[get_pins {[lsort -dictionary [lmap pin $word { get_full_name $pin }]]}\]" }
        Instance { return "\[get_cells {[lsort -dictionary [lmap cell $word { get_full_name $cell }]]}\]" }
        Net { return "\[get_nets {[lsort [lmap net $word { get_full_name $net }]]}\]" }
        Clock { return "\[get_clocks {[lsort [lmap clock $word { get_name $clock }]]}\]" }
        LibertyCell { return "\[get_lib_cells {[lsort -unique [lmap cell $word { string cat */ [get_name $cell] }]]}\]" }
        default { error "no name for objects of kind [lindex $kinds 0]" }
    }
}

# RECORDER
# Each constraint command is replaced by one that notes the line of the constraints file that
# issued it and its arguments as names, and then runs the timer's own command. The record
# holds the constraints as this session resolved them, so scripts/plain_sdc.py can write them
# out without the procedures and variables that the project's file needs.
set record [open $record_file w]
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
    set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_load
    set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_logic_zero set_logic_one set_data_check
    set_clock_sense set_sense set_ideal_network set_ideal_latency group_path
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::sdc_file} {
            return [dict get $frame line]
        }
    }
    return 0
}

foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::plain_sdc_original_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set words {}
        foreach word $args {
            set named [object_words $word]
            lappend words [json_string [expr {$named eq "" ? $word : $named}]]
        }
        puts $::record "{\"line\": [source_line], \"command\": \"@COMMAND@\", \"words\": \[[join $words {, }]\]}"
        uplevel 1 [list ::plain_sdc_original_@COMMAND@ {*}$args]
    }]
}

# CONSTRAINTS AS THE FLOW READS THEM
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc_file
close $record

puts "plain_sdc $mode $corner: [file size $record_file] bytes of record"
