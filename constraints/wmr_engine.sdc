if {![info exists ::env(SIGNOFF_MODE)]} {
    error "wmr_engine.sdc: SIGNOFF_MODE is not set"
}
set mode $::env(SIGNOFF_MODE)

# CLOCKS

switch $mode {
    func {
        set clk_period 900.9
    }
    shift -
    capture {
        set clk_period 10000.0
    }
    default {
        error "wmr_engine.sdc: unknown mode $mode"
    }
}
set ring_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODES

switch $mode {
    func {
        set_case_analysis 0 [get_ports scan_en]    ;# chains closed, flops take their functional input
        set_case_analysis 0 [get_ports test_mode]  ;# reset synchronizers in use
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]    ;# chains shift every flop
        set_case_analysis 1 [get_ports test_mode]  ;# raw resets bypass the synchronizers
    }
    capture {
        set_case_analysis 0 [get_ports scan_en]    ;# one functional capture edge
        set_case_analysis 1 [get_ports test_mode]  ;# raw resets bypass the synchronizers
    }
}

# PORT ENVIRONMENT

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10%. They are loaded
# only where the tile netlist is timed flat with this file.
if {[llength [get_lib_cells -quiet */fakeram*]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
}

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# The reset bounds below count from the pin, so they take the mean arrival that the port
# budgets start from. A session with several corners names the one to use in SDC_CORNER.
set arrival_corner [expr {[info exists ::env(SDC_CORNER)] ? $::env(SDC_CORNER) : ""}]
set core_arrival [mean_clock_arrival clk $arrival_corner]
set ring_arrival [mean_clock_arrival ring_clk $arrival_corner]

if {$mode eq "func"} {
    set query_budget 450
    set result_budget 450
    set loader_budget 400
    set other_budget 450
} else {
    set query_budget [expr {0.4 * $clk_period}]
    set result_budget $query_budget
    set loader_budget $query_budget
    set other_budget $query_budget
}
set ring_budget 4000

# Query stream
set query_inputs [get_ports {q_tvalid q_tdata[*]}]
set_input_delay {*}$core -max $query_budget $query_inputs
set_input_delay {*}$core -min 0 $query_inputs
set_output_delay {*}$core -max $query_budget [get_ports q_tready]
set_output_delay {*}$core -min 0 [get_ports q_tready]

# Result stream
set result_outputs [get_ports {r_tvalid r_tdata[*]}]
set_input_delay {*}$core -max $result_budget [get_ports r_tready]
set_input_delay {*}$core -min 0 [get_ports r_tready]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Loader stream
set loader_inputs [get_ports {ld_tvalid ld_tdata[*] ld_tlast}]
set_input_delay {*}$core -max $loader_budget $loader_inputs
set_input_delay {*}$core -min 0 $loader_inputs
set_output_delay {*}$core -max $loader_budget [get_ports ld_tready]
set_output_delay {*}$core -min 0 [get_ports ld_tready]

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Reset and test control
set core_controls [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -max $other_budget $core_controls
set_input_delay {*}$core -min 0 $core_controls

# Scan chains, 26 on the ring clock and the rest on the core clock
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 26} {incr index} {
    lappend core_scan_in [get_ports "scan_in\[$index\]"]
    lappend core_scan_out [get_ports "scan_out\[$index\]"]
}
set_input_delay {*}$core -max $other_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $other_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
if {$mode eq "func"} {
    set ring_scan_budget 450
} else {
    set ring_scan_budget [expr {0.4 * $ring_period}]
}
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[26]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[26]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[26]}]

# READY GATES
# Each ready is its register ANDed with the raw reset pin of its domain, so it
# falls while the reset is asserted, without waiting for a clock. A path delay
# from a port counts both ports' budgets, so each bound is those two budgets
# and 450 ps for the engine between the pins. The input's delay starts at the
# mean clock arrival and the output's is taken back from it, so the bound
# counts that arrival too.

# rst_n must pull q_tready low within 450 ps of the pin, asynchronously
set_max_delay [expr {$core_arrival + $other_budget + $query_budget + 450}] -from [get_ports rst_n] -to [get_ports q_tready]
# rst_n must pull ld_tready low within 450 ps across the spine, asynchronously
set_max_delay [expr {$core_arrival + $other_budget + $loader_budget + 450}] -from [get_ports rst_n] -to [get_ports ld_tready]
# ring_rst_n must pull ring_in_ready low within 450 ps, asynchronously
set_max_delay [expr {$ring_arrival + 2 * $ring_budget + 450}] -from [get_ports ring_rst_n] -to [get_ports ring_in_ready]

# ASYNCHRONOUS RESETS
# In functional mode both resets reach only the clear pins of their
# synchronizers and the ready gates. Their assertion is asynchronous and their
# release is taken by the synchronizers, so the paths get a bound of 450 ps
# past the port budget in place of recovery and removal checks. In the test
# modes the raw resets drive the logic directly, and the reset_ready run of the
# bench shows the readies rising two edges sooner there.

if {$mode eq "func"} {
    # rst_n asserts the core and ring-side synchronizers asynchronously
    set_max_delay [expr {$core_arrival + $other_budget + 450}] -ignore_clock_latency -from [get_ports rst_n]
    # rst_n release is synchronized, so no removal check applies
    set_false_path -hold -from [get_ports rst_n]
    # ring_rst_n asserts the ring synchronizer asynchronously
    set_max_delay [expr {$ring_arrival + $ring_budget + 450}] -ignore_clock_latency -from [get_ports ring_rst_n]
    # ring_rst_n release is synchronized, so no removal check applies
    set_false_path -hold -from [get_ports ring_rst_n]
} else {
    # test_mode passes each raw reset around its synchronizer, whose state then goes nowhere
    set_false_path -hold -to [get_pins -of_objects [get_cells {*reset_sync.first* *reset_sync.second*}] -filter "direction == input && name == RESETN"]
}

# SCAN PORTS IN FUNCTIONAL MODE
# The tile chains pass straight through the engine, and a tile's last chain
# flop can stand anywhere inside it, so no functional budget fits them. Hold
# checks stay.

if {$mode eq "func"} {
    # scan_en is held low, so no scan input reaches a flop
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # scan outputs only show the last flop of each chain, which nothing reads
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them ends at a two-flop
# synchronizer or at a register that loads only after a synchronized handshake
# edge, which comes at least two destination cycles later. One core period
# bounds the skew across each crossing bus.

# core to ring: acknowledge into its synchronizer, read data held for the ring
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring: the synchronizers take any phase, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core: request into its synchronizer, held fields for the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core: the synchronizers take any phase, so no hold check applies
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
