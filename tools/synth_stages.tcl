set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The flow's own script runs unchanged, with -stages added to its synthesize call, so that the
# stages come from exactly the settings that built the flow's netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::stages_dir {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
