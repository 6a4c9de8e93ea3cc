source [file dirname [info script]]/engine_open.tcl
open_engine_stage placed

# A trial global route of the placed engine, read for congestion along the
# spine; it is not kept.

global_route -verbose -allow_congestion -congestion_report_file [report_file engine_congestion_markers.rpt]
report_wire_length -net * -global_route -summary > [report_file engine_congestion.rpt]
