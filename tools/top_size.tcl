set units_file [lindex $argv 0]
set argv [lrange $argv 1 end]

# The flow's own script runs unchanged, with the top's units kept as modules of their own, so
# that the cells can be counted by unit under the settings of the flat netlist.
set top_units {
    wmr_dispatcher wmr_skid_buffer wmr_spine_queue wmr_hop wmr_collector wmr_result_fifo
    wmr_loader wmr_ring_entry wmr_ring_node wmr_sync2 wmr_top_registers wmr_reset_sync
}

rename read_rtl read_rtl_flat
proc read_rtl {args} {
    set_keep_hierarchy {*}$::top_units
    read_rtl_flat {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# CELLS BY UNIT
# Each leaf cell goes to the first unit whose instance path matches, and the engine's own body
# takes the rest. The tiles are counted apart.
set units {
    "query skid buffer"     {^u_dispatcher/u_skid/}
    "dispatcher"            {^u_dispatcher/}
    "spine queues"          {^g_queue\[\d\]\.u_queue/}
    "hops"                  {^(u_query_hop_column\d|u_load_hop_column\d|u_ring_return_hop|g_\w+\[\d\]\.u_\w+_hop)/}
    "result FIFOs"          {^u_collector/g_fifo\[\d\]\.u_fifo/}
    "collector"             {^u_collector/}
    "load skid buffer"      {^u_loader/u_skid/}
    "loader"                {^u_loader/}
    "ring entry"            {^u_ring_entry/}
    "ring nodes"            {^(u_ring_node_top|g_ring_column\[\d\]\.u_ring_node)/}
    "top registers"         {^u_top_registers/}
    "reset synchronizers"   {^u_\w+_reset(_ring)?_sync/}
    "tiles"                 {^u_tile\d$}
    "engine body"           {}
}
foreach {unit pattern} $units {
    set cells($unit) 0
    set flops($unit) 0
}

set listing [open $units_file w]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set flop [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
    foreach {unit pattern} $units {
        if {[regexp -- $pattern $name]} break
    }
    incr cells($unit)
    incr flops($unit) $flop
    puts $listing "$name $master $flop $unit"
}
close $listing

set table [open [file join $option(-reports) top_size_units.txt] w]
set cell_sum 0
set flop_sum 0
puts $table [format "%-22s %8s %8s" unit cells flops]
foreach {unit pattern} $units {
    puts $table [format "%-22s %8d %8d" $unit $cells($unit) $flops($unit)]
    if {$unit ne "tiles"} {
        incr cell_sum $cells($unit)
        incr flop_sum $flops($unit)
    }
}
puts $table [format "%-22s %8d %8d" "standard cells" $cell_sum $flop_sum]
close $table
