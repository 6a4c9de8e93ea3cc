array set option {-top "" -files "" -libs "" -sdc "" -sdc_dir "" -dont_use "" -out "" -reports "" -threads 1}
foreach {key value} $argv {
    if {![info exists option($key)]} { error "synth.tcl: unknown option $key" }
    set option($key) $value
}
foreach key {-top -files -libs -sdc -out -reports} {
    if {$option($key) eq ""} { error "synth.tcl: $key is required" }
}
if {![info exists ::env(SIGNOFF_MODE)]} { error "synth.tcl: SIGNOFF_MODE must name the mode of the constraints" }
file mkdir $option(-reports)
set_thread_count $option(-threads)

# LIBRARIES
# The first library sets the units, so the macros' typical views come last.
foreach library $option(-libs) {
    read_liberty $library
}
set_dont_use $option(-dont_use)

# DESIGN
read_rtl -top $option(-top) {*}$option(-files)
set_design_rules -same_polarity
set_tie_cells -per_port

# Registers keep their names and stay even where they are constant or equal from reset on,
# so that the register check at sign-off can pair every register of the RTL.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
if {$option(-sdc_dir) ne ""} {
    read_sdc -read_dir $option(-sdc_dir) $option(-sdc)
} else {
    read_sdc $option(-sdc)
}

# BUILD
synthesize

# RESULTS
write_netlist $option(-out)
report_results > $option(-reports)/synth_results.txt
report_cell_usage > $option(-reports)/synth_cells.txt
report_estimate > $option(-reports)/synth_estimate.txt
report_checks -path_count 20 > $option(-reports)/synth_paths.txt
