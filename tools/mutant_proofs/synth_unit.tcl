array set option {-top "" -files "" -libs "" -dont_use "" -out "" -threads 1}
foreach {key value} $argv {
    if {![info exists option($key)]} { error "synth_unit.tcl: unknown option $key" }
    set option($key) $value
}
foreach key {-top -files -libs -out} {
    if {$option($key) eq ""} { error "synth_unit.tcl: $key is required" }
}
set_thread_count $option(-threads)

# LIBRARIES
foreach library $option(-libs) {
    read_liberty $library
}
set_dont_use $option(-dont_use)

# DESIGN
# The unit is built for area alone, since no path of it is timed here. Registers keep their
# names and polarity, so that the netlist pairs with the RTL register by register.
read_rtl -top $option(-top) {*}$option(-files)
set_design_rules -same_polarity
set_tie_cells -per_port
set_register_policy keep
set_keep_registers

synthesize
write_netlist $option(-out)
