source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl
open_engine_clocked_stage patched
set block [ord::get_db_block]

# FILL
# The fill goes back in the final stage, as in the base flow, and refills the gaps it left.
remove_fillers

# LEGALISE
legalise_new_cells

# TIMING
# Unchanged nets keep the base's extracted parasitics, and the others are estimated from the
# placement. The estimate goes first, because the file leaves a net that it lacks as it was.
# Long new wires come out short here, so the route stage repairs again on extracted wires.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BASE_DIR)/final.spef
}
refresh_engine_constraints
report_corners eco_legalised

# REPAIR OF THE NEW LOGIC
repair_new_logic

legalise_new_cells
check_placement -verbose

report_corners eco_placed
report_design_area
save_stage placed
