source [file dirname [info script]]/common.tcl

# From the clock tree on, the slow and the fast corner are loaded together, so that setup
# repair sees SS and hold repair sees FF in one session. The macros have a typical view only
# and are read at both corners.
proc read_corner_views {} {
    define_corners slow fast
    foreach library $::env(FLOW_LIBS) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $library
    }
}

# The kit estimates clock wires at about 51 ohm/um. The tree is routed on M4 to M6 and
# mostly on M5, which has 19, so the estimate is taken from M5.
proc read_tree_constraints {} {
    read_constraints
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
}

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
proc open_clocked_stage {stage} {
    read_corner_views
    read_db $::env(FLOW_STAGE_DIR)/$stage.odb
    set ::clock_tree_built 1
    read_tree_constraints
    set_tile_layers
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 20 \
            -fields {slew cap input_pins fanout} -digits 1 > [report_file ${stage}_setup_$corner.rpt]
        report_checks -scenes $corner -path_delay min -group_path_count 20 \
            -fields {slew cap input_pins fanout} -digits 1 > [report_file ${stage}_hold_$corner.rpt]
        puts "$stage $corner:"
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_limits.rpt]
    report_clock_latency -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# The test ports are constant in every mode, so their nets would keep an unrepaired slew, which
# sign-off still judges. Their case analysis is lifted for the electrical repair alone.
proc repair_design_with_test_ports {args} {
    if {$::env(SIGNOFF_MODE) ne "func"} {
        error "the layout is repaired in the functional mode only"
    }
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    repair_design {*}$args
    set_case_analysis 0 $ports
}
