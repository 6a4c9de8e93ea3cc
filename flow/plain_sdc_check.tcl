set design $::env(CHECK_DESIGN)
set source $::env(CHECK_SOURCE)
set results $::env(CHECK_RESULTS)

# HAND-OFF FILES AND THE KIT'S LIBERTY
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
switch $source {
    project {
        set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
        set ::clock_tree_built 1
        read_sdc $::env(CHECK_SDC)
    }
    plain {
        read_sdc $::env(CHECK_SDC)
    }
    default {
        error "unknown constraint source $source"
    }
}

# END POINTS AND INPUTS
# The worst slack of every end point, and of every input port, which is the worst over the
# paths from it, in ps. A side without a timed path is written as a dash.
set file [open $results w]
set timed(max) 0
set timed(min) 0
foreach pin [sta::endpoints] {
    set slacks {}
    foreach side {max min} {
        set slack [sta::Pin_slack $pin $side]
        if {$slack < 1e29} {
            incr timed($side)
            lappend slacks [format %.3f [expr {$slack / 1e-12}]]
        } else {
            lappend slacks -
        }
    }
    puts $file "end\t[get_full_name $pin]\t[join $slacks \t]"
}
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    set slacks {}
    foreach side {max min} {
        set slack [sta::Pin_slack $pin $side]
        lappend slacks [expr {$slack < 1e29 ? [format %.3f [expr {$slack / 1e-12}]] : "-"}]
    }
    puts $file "input\t[get_full_name $port]\t[join $slacks \t]"
}
close $file

set setup [expr {[sta::worst_slack_cmd max] / 1e-12}]
set hold [expr {[sta::worst_slack_cmd min] / 1e-12}]
puts [format "CHECK %s setup %.3f hold %.3f setup_endpoints %d hold_endpoints %d" \
    $source $setup $hold $timed(max) $timed(min)]
