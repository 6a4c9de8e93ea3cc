source [file dirname [info script]]/engine_open.tcl
open_engine_stage taps
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ENGINE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the spine. M7 straps cross
# the whole engine and take the tiles' M6 supply pins, and M8 and M9 spread
# the supply from the M9 pins. Vias from M6 to M7 and from M8 to M9 get a cut
# pitch of their own, because the default arrays break the deck's cut spacing.

# M5 and M6 belong to the tiles wherever a tile stands. The M6 straps are
# counted out to the spine alone, and M5 is blocked over the tiles while the
# grid is built.

set tiles [engine_tiles]
set m5 [[ord::get_db_tech] findLayer M5]
set covers {}
foreach inst $tiles {
    set box [$inst getBBox]
    lappend covers [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

lassign [spine_bounds] spine_low spine_high
set m6_pitch 4.32
set m6_offset [expr {double($spine_low) / $dbu + 1.504}]
set m6_count [expr {int((double($spine_high - $spine_low) / $dbu - 1.504) / $m6_pitch)}]

define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset $m6_offset -number_of_straps $m6_count
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -macro -cells wmr_tile -name tiles -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# GRID CHECK
# No engine strap below M7 may cross a tile. Via stacks onto the tiles' M6
# pins are the only shapes there.

set crossing 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > 6} continue
            foreach inst $tiles {
                set tile [$inst getBBox]
                if {[$box xMin] < [$tile xMax] && [$box xMax] > [$tile xMin] && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
                    incr crossing
                }
            }
        }
    }
}
if {$crossing} {
    error "engine_grid: $crossing engine straps below M7 cross a tile"
}

save_stage grid
