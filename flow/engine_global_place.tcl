source [file dirname [info script]]/engine_open.tcl
open_engine_stage scan_swap

# GLOBAL PLACEMENT
# The spine's cells fill about a third of its rows. A target density of 0.6
# keeps each unit compact, and routability counts because every bus of the
# spine runs east and west on its few horizontal tracks.

global_placement -timing_driven -routability_driven -density 0.6

save_stage global_place
