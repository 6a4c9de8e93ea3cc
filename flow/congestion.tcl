source [file dirname [info script]]/common.tcl
open_stage placed

# A trial global route of the placed tile, read for congestion before any rerun; it is not kept.
global_route -verbose -allow_congestion -congestion_report_file [report_file congestion_markers.rpt]
report_wire_length -net * -global_route -summary > [report_file congestion.rpt]
