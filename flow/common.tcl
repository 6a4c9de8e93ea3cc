proc read_timing_views {} {
    foreach library $::env(FLOW_LIBS) {
        read_liberty $library
    }
}

proc read_layout_views {} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_KIT_DIR)/setRC.tcl
    set_dont_use $::env(FLOW_DONT_USE)
}

# The tile routes up to M6, less the reserved M6 bands.
proc set_tile_layers {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
}

proc open_stage {stage} {
    read_timing_views
    read_db $::env(FLOW_STAGE_DIR)/$stage.odb
    read_constraints
    set_tile_layers
}

proc save_stage {stage} {
    write_db $::env(FLOW_STAGE_DIR)/$stage.odb
    write_def $::env(FLOW_STAGE_DIR)/$stage.def
}

proc report_file {name} {
    file mkdir $::env(FLOW_STAGE_DIR)/reports
    return $::env(FLOW_STAGE_DIR)/reports/$name
}

# A chain ends on a flop that reset clears, so that scan_out is known once reset has been
# applied, and never on a synchronizer's first stage. Synthesis marks a synchronous reset in the
# name ($_SDFF) where it keeps one apart, and folds it into the logic elsewhere, so valid flags,
# which the RTL resets everywhere, count too. The latest such flop in the chain order is taken,
# which keeps it near the chain's end. Returns its index.
proc last_reset_flop {insts} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $insts $index] getName]
        if {[regexp {\$_SDFF(C?E)?_|valid[^.]*\$_} $name] && ![string match *sync*first* $name]} {
            return $index
        }
    }
    error "no flop that reset clears in the chain"
}
