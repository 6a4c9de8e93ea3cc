source [file dirname [info script]]/engine_open.tcl
open_engine_stage floorplan

# TAP CELLS
# Row pieces under 14 um, as in the channels between tiles, are dropped: they
# would get no tap and take no logic.

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 \
    -row_min_width 14

save_stage taps
