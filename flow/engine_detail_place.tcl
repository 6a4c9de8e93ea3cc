source [file dirname [info script]]/engine_open.tcl
open_engine_stage scan_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The placer skips inputs
# under case analysis, so scan_en and test_mode get theirs by hand.

buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port \
        -buffer_name ${port}_port -net_name ${port}_buffered
}

# REPAIR
# scan_en, the resets and the wide stream registers fan out to thousands of
# pins once the chains are in, so they get buffer trees before legalisation.

estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Clocks are ideal until the tree is built, so only setup is repaired here.

repair_timing -setup

# LEGALISE
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed
