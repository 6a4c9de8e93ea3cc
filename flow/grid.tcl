source [file dirname [info script]]/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3

# M6 straps stand only between the reserved bands: zones of 1/9, 2/9, 2/9 and 1/9 of the height.
set m6_width 0.288
set m6_spacing 0.096
set m6_clearance 0.5
set pair [expr {2 * $m6_width + $m6_spacing}]
foreach {low high} {0 1 2 4 5 7 8 9} {
    set zone_low [expr {max($core_low, $low * $height / 9.0) + $m6_clearance}]
    set zone_high [expr {min($core_high, $high * $height / 9.0) - $m6_clearance}]
    set count [expr {int(floor(($zone_high - $zone_low - $pair) / $strap_pitch)) + 1}]
    set spare [expr {$zone_high - $zone_low - $pair - ($count - 1) * $strap_pitch}]
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch \
        -offset [expr {$zone_low + $spare / 2.0 - $core_low}] -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width, joined to the M5 straps above.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
