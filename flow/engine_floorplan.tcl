source [file dirname [info script]]/engine_open.tcl
read_layout_views
read_timing_views
read_verilog $::env(FLOW_STAGE_DIR)/synth.v
link_design wmr_engine
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Tile corners step by 1.728 um in x (site 0.054, M1 and M3 0.036, M5 0.048)
# and by 8.64 um in y (row 0.27, M4 0.048, M6 0.064), so that every copy keeps
# the tile's pins and straps on the engine's tracks. A channel of four x steps
# stays under the 10 um limit after rounding.

set x_step 1.728
set y_step 8.64
set tile_master [[ord::get_db] findMaster wmr_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
proc round_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set tile_span [round_up $tile_width $x_step]
set column_pitch [expr {$tile_span + 4 * $x_step}]
set spine_low [round_up $tile_height $y_step]
set spine_high [expr {$spine_low + 6 * $y_step}]
set die_width [expr {2 * $column_pitch + $tile_span}]
set die_height [expr {$spine_high + $spine_low}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_KIT_DIR)/openRoad/make_tracks.tcl
set_engine_layers

# TILES
# Tile k stands in column k >> 1 and row k & 1. Row 0 is north of the spine,
# row 1 is mirrored about the x axis below it, so both rows face the spine
# with their ports in the same west-to-east order.

set tiles [engine_tiles]
if {[llength $tiles] != 6} {
    error "engine_floorplan: found [llength $tiles] tiles, not 6"
}
foreach inst $tiles {
    set name [$inst getName]
    if {![regexp {^u_tile([0-5])$} $name -> index]} {
        error "engine_floorplan: unexpected tile instance $name"
    }
    set x [expr {($index >> 1) * $column_pitch}]
    if {$index & 1} {
        place_macro -macro_name $name -location [list $x [expr {$spine_low - $tile_height}]] -orientation MX
    } else {
        place_macro -macro_name $name -location [list $x $spine_high] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# Every tile pin must sit on an M5 track of the engine.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set off_track 0
foreach inst $tiles {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -exact -integer [$track_grid getGridX] $centre] < 0} {
            incr off_track
        }
    }
}
if {$off_track} {
    error "engine_floorplan: $off_track tile pins are off the M5 tracks"
}

# RESERVED M6 BANDS
# Each tile row keeps three M6 bands free for buses that cross the engine,
# each one ninth of the tile high and centred at one sixth, one half and five
# sixths of it. They run over the whole width, channels included.

set m6 [[ord::get_db_tech] findLayer M6]
foreach inst $tiles {
    if {[$inst getName] ni {u_tile0 u_tile1}} continue
    set box [$inst getBBox]
    foreach centre {0.16666667 0.5 0.83333333} {
        set low [expr {[$box yMin] + round(($centre - 1.0 / 18) * [$box dy])}]
        set high [expr {[$box yMin] + round(($centre + 1.0 / 18) * [$box dy])}]
        odb::dbObstruction_create $block $m6 0 $low [expr {round($die_width * $dbu)}] $high
    }
}

# PINS
# Streams, ring, scan and clocks leave on the west edge at the spine, the
# loader on the east edge. clk enters at the middle of the spine, where the
# trunk starts.

set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ld_* $name]} {
        lappend east_pins $name
    } elseif {$name ne "clk"} {
        lappend west_pins $name
    }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -force_to_die_boundary
set pin_range [expr {$spine_low + 1}]-[expr {$spine_high - 1}]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_range
set_io_pin_constraint -pin_names $east_pins -region right:$pin_range
# The side pins stand on M4 alone, one track apart. The spine's M6 supply straps reach the die
# edge, and pins on M6 between them were shorted to them by the router.
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

# WEST END FENCES
# The dispatcher's credit check is a one-cycle loop, so its registers and the
# logic that feeds them alone are fenced together at the west end of the
# spine, just inside a strip kept for the port buffers. Its fence holds about
# three times the dispatcher's cell area, which leaves room for the shard
# mirroring change (about 120 gates) inside the loop. A partial blockage would
# do the same for the placer, but legalisation takes it for a hard one. The
# collector is fenced east of it, so that its result FIFOs, packing and
# result registers stay beside the result pins.
#
# Synthesis names only the registers, so a unit's logic is found as the
# fan-in of its registers that reaches no other register or tile.

proc fanin_cells {flops} {
    set found {}
    set nets {}
    foreach flop $flops {
        foreach iterm [$flop getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $found $inst]} continue
            dict set found $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $found
}

set fences [list u_dispatcher [expr {5 * $x_step}] [expr {21 * $x_step}]]
foreach {unit low high} $fences {
    set unit_flops {}
    set other_sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [string match $unit.* [$inst getName]]} {
            lappend unit_flops $inst
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend other_sinks $inst
        }
    }
    if {![llength $unit_flops]} {
        error "engine_floorplan: no register of $unit found"
    }
    set unit_logic [fanin_cells $unit_flops]
    set shared_logic [fanin_cells $other_sinks]

    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region [expr {round($low * $dbu)}] [expr {round($spine_low * $dbu)}] \
        [expr {round($high * $dbu)}] [expr {round($spine_high * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $unit]
    foreach inst $unit_flops {
        $group addInst $inst
    }
    dict for {inst unused} $unit_logic {
        if {![dict exists $shared_logic $inst]} {
            $group addInst $inst
        }
    }
    puts "engine_floorplan: [llength [$group getInsts]] cells in the $unit fence"
}

save_stage floorplan
