if {![info exists ::env(SIGNOFF_MODE)]} {
    error "wmr_tile.sdc: SIGNOFF_MODE is not set"
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture}} {
    error "wmr_tile.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "func"} {
    set period 900.9
} else {
    set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
switch $mode {
    func    { set scan_enable 0; set test_enable 0 }
    shift   { set scan_enable 1; set test_enable 1 }
    capture { set scan_enable 0; set test_enable 1 }
}
# Held per mode: scan flops and clock-gate test enables follow scan_en, and test_mode is
# steady for the whole of a test.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every tile port is registered at the tile edge and at the spine, so a port path is one hop
# between two registers. The tile keeps half of the functional period (450 ps) on its side
# of the pin and leaves the other half to the spine hop. Scan modes give the outside 40%.
if {$mode eq "func"} {
    set outside_budget 450
} else {
    set outside_budget 4000
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
