source [file dirname [info script]]/engine_open.tcl
open_engine_stage final

# The chip sees the engine as a block: every layer in use is blocked over the die, and the pins
# and supply pins stay as routed.
set views [file join $::env(FLOW_STAGE_DIR) views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_DESIGN).lef
