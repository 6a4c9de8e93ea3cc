create_clock -name clk -period 900.9 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]] > 0} {
    create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
