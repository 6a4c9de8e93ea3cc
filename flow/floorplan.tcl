source [file dirname [info script]]/common.tcl

# NETLIST
read_layout_views
read_timing_views
read_verilog $::env(FLOW_STAGE_DIR)/synth.v
link_design $::env(FLOW_DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The side is a multiple of 8.64 um, the least common multiple of the M1 to M6 pitches, the
# row height and the site width, so that mirrored copies land on track.
set outline_grid 8.64
set core_margin 1.08
set target_utilization 0.56
set tap_share 0.02                  ;# taps, measured on the first placement

set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size vt]} {
        set twin [[ord::get_db] findMaster SDF$edge$size$vt]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $tap_share) + $macro_area}]
set core_side [expr {sqrt($placed_area / $target_utilization)}]
set side [expr {ceil(($core_side + 2 * $core_margin) / $outline_grid) * $outline_grid}]
puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, side %.2f um" \
    $cell_area $scan_growth $macro_area $side]

initialize_floorplan -die_area [list 0 0 $side $side] \
    -core_area [list $core_margin $core_margin [expr {$side - $core_margin}] [expr {$side - $core_margin}]] \
    -site asap7sc7p5t
source $::env(FLOW_KIT_DIR)/openRoad/make_tracks.tcl
set_tile_layers

# MACROS
# Each bank is its word macro mirrored (pins east), a channel for its step pipeline, and its
# count macro (pins west). Banks are numbered round the U from the south-west corner: 0 and 1
# up the west edge, 2 to 5 along the north edge, 6 and 7 down the east edge.
proc bank_index {name} {
    set numbers [lsort -unique [lmap {whole number} [regexp -all -inline -- {\[([0-9]+)\\?\]} $name] { set number }]]
    if {[llength $numbers] == 1} {
        return [lindex $numbers 0]
    }
    if {[llength $numbers] == 0 && [regexp -nocase -- {bank_?([0-9]+)} $name -> number]} {
        return $number
    }
    error "no single bank index in $name"
}

set words {}
set counts {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { dict set words [bank_index [$inst getName]] $inst }
        fakeram7_256x32 { dict set counts [bank_index [$inst getName]] $inst }
    }
}
foreach kind {words counts} {
    if {[lsort -integer [dict keys [set $kind]]] ne {0 1 2 3 4 5 6 7}} {
        error "expected $kind macros of banks 0 to 7, found [lsort [dict keys [set $kind]]]"
    }
}

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Macro corners sit on the site grid in x and on 2.16 um in y, which keeps rows whole and
# puts the macros' M4 pins on M4 tracks.
set site_width 0.054
set macro_row_grid 2.16
set channel 6.0                     ;# step pipeline between the two macros of a bank
set south_band 15.0                 ;# admission, start table, result, loader and register ports

set words_master [[dict get $words 0] getMaster]
set counts_master [[dict get $counts 0] getMaster]
set words_width [expr {[$words_master getWidth] / double($dbu)}]
set counts_width [expr {[$counts_master getWidth] / double($dbu)}]
set macro_height [expr {[$words_master getHeight] / double($dbu)}]
set counts_offset [snap_up [expr {$words_width + $channel}] $site_width]
set bank_width [expr {$counts_offset + $counts_width}]

set core_low $core_margin
set core_high [expr {$side - $core_margin}]
set north_y [snap_down [expr {$core_high - $macro_height}] $macro_row_grid]
set north_gap [expr {($core_high - $core_low - 4 * $bank_width) / 3.0}]
set column_low [snap_up [expr {$core_low + $south_band}] $macro_row_grid]
set column_gap [expr {($north_y - $column_low - 2 * $macro_height) / 2.0}]
set column_high [snap_up [expr {$column_low + $macro_height + $column_gap}] $macro_row_grid]
set west_x [snap_up $core_low $site_width]
set east_x [snap_down [expr {$core_high - $bank_width}] $site_width]

set bank_corner [dict create \
    0 [list $west_x $column_low] \
    1 [list $west_x $column_high] \
    6 [list $east_x $column_high] \
    7 [list $east_x $column_low]]
for {set k 0} {$k < 4} {incr k} {
    set x [snap_down [expr {$core_low + $k * ($bank_width + $north_gap)}] $site_width]
    dict set bank_corner [expr {$k + 2}] [list $x $north_y]
}

dict for {bank corner} $bank_corner {
    lassign $corner x y
    place_macro -macro_name [[dict get $words $bank] getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [[dict get $counts $bank] getName] -location [list [expr {$x + $counts_offset}] $y] \
        -orientation R0 -exact
    puts [format "bank %d at %.3f %.3f" $bank $x $y]
}

# TAPS AND KEEP-OUTS
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# All ports are on M5 along the south edge, which faces the spine. clk takes the middle track,
# the test, query, result and reset ports lie west of it and the register and loader ports east,
# each bus with bit 0 furthest west. Scan chain j fills the j-th quarter of the flops from the
# west, so its scan_in and scan_out pins stand near the west end of that quarter.
proc port_order {patterns} {
    set order {}
    foreach pattern $patterns {
        set names [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]
        set sorted [lsort -command {apply {{a b} {
            regexp {^([^\[]*)\[?([0-9]*)} $a -> a_base a_bit
            regexp {^([^\[]*)\[?([0-9]*)} $b -> b_base b_bit
            if {$a_base ne $b_base} { return [string compare $a_base $b_base] }
            expr {($a_bit eq "" ? -1 : $a_bit) - ($b_bit eq "" ? -1 : $b_bit)}
        }}} $names]
        lappend order {*}$sorted
    }
    return $order
}
set west_ports [port_order {scan_en test_mode {scan_in\[0\]} {scan_out\[0\]} tq_* {scan_in\[1\]} {scan_out\[1\]} tr_* rst_n}]
set east_ports [port_order {{scan_in\[2\]} {scan_out\[2\]} rg_* {scan_in\[3\]} {scan_out\[3\]} tl_*}]
set placed_ports [concat $west_ports clk $east_ports]
if {[llength $placed_ports] != [llength [$block getBTerms]] || [llength [lsort -unique $placed_ports]] != [llength $placed_ports]} {
    error "the pin order does not cover every port exactly once"
}

set track_offset 0.012
set track_pitch 0.048
set pin_margin 4.0
set pin_size {0.024 0.192}
set pin_y [expr {[lindex $pin_size 1] / 2.0}]
set side_ports [expr {max([llength $west_ports], [llength $east_ports])}]
set pin_step [snap_down [expr {($side / 2.0 - $pin_margin) / $side_ports}] $track_pitch]
set middle_x [expr {$track_offset + round(($side / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
puts [format "pins: %d west, %d east, step %.3f um" [llength $west_ports] [llength $east_ports] $pin_step]

place_pin -pin_name clk -layer M5 -location [list $middle_x $pin_y] -pin_size $pin_size
set x $middle_x
foreach name [lreverse $west_ports] {
    set x [expr {$x - $pin_step}]
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size $pin_size
}
set x $middle_x
foreach name $east_ports {
    set x [expr {$x + $pin_step}]
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size $pin_size
}

# RESERVED M6 BANDS
# A third of M6 is kept for engine buses that cross the tile: three bands, each a ninth of the
# height, centred at one sixth, one half and five sixths. The grid leaves them free too.
set m6 [[ord::get_db_tech] findLayer M6]
foreach sixths {1 3 5} {
    set low [expr {round(($sixths / 6.0 - 1.0 / 18.0) * $side * $dbu)}]
    set high [expr {round(($sixths / 6.0 + 1.0 / 18.0) * $side * $dbu)}]
    odb::dbObstruction_create $block $m6 0 $low [expr {round($side * $dbu)}] $high
}

save_stage floorplan
report_design_area
