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
