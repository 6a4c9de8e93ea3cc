source [file dirname [info script]]/common.tcl

# The engine routes signals up to M7. M8 and M9 carry the supply alone, and the
# platform gives them no resistance, which the grid analysis needs. The values
# are those of the extraction rules.
proc set_engine_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_engine_stage {stage} {
    read_timing_views
    read_db $::env(FLOW_STAGE_DIR)/$stage.odb
    read_constraints
    set_engine_layers
}

# The six tiles are found by master. The spine lies between the mirrored south
# row and the north row.
proc engine_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "wmr_tile"} {
            lappend tiles $inst
        }
    }
    return $tiles
}

proc spine_bounds {} {
    set low 0
    set high [[[ord::get_db_block] getDieArea] yMax]
    foreach inst [engine_tiles] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set low [expr {max($low, [$box yMax])}]
        } else {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    return [list $low $high]
}

# Buffers and resized cells from repairs belong to no fence, and legalisation
# would push them out of it. Those that stand inside a fence join its group.
proc join_fences {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
    }
}

# CLOCKED STAGES
# From the clock tree on, the slow and the fast corner are loaded together, as in the tile.
source [file dirname [info script]]/corners.tcl

proc open_engine_placed_stage {stage} {
    read_corner_views
    read_db $::env(FLOW_STAGE_DIR)/$stage.odb
    read_constraints
    set_wire_rc -clock -layer M5
    set_engine_layers
}

proc open_engine_clocked_stage {stage} {
    read_corner_views
    read_db $::env(FLOW_STAGE_DIR)/$stage.odb
    set ::clock_tree_built 1
    read_tree_constraints
    set_engine_layers
}

# The reset bounds of the constraints take the mean clock arrival as a number when they are
# read, so they are read again once the wires are estimated or extracted.
proc refresh_engine_constraints {} {
    read_tree_constraints
    set_engine_layers
}
