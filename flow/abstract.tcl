source [file dirname [info script]]/common.tcl
open_stage final

set views [file join $::env(FLOW_STAGE_DIR) views]
file mkdir $views
set lef $views/$::env(FLOW_DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

# OPEN M6 BANDS
# The abstract blocks every layer in use over the whole tile. M6 is opened again in the three
# reserved bands, which the engine uses for its own buses across the tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set file [open $lef]
set text [read $file]
close $file
set whole {LAYER M6 ;\s*RECT\s+0 0 [0-9.]+ [0-9.]+ ;}
if {[regexp -all -- $whole $text] != 1} {
    error "the abstract has no single M6 obstruction over the whole tile"
}
set rects "LAYER M6 ;"
foreach {low high} {0 1 2 4 5 7 8 9} {
    append rects [format "\n     RECT  0 %.3f %.3f %.3f ;" [expr {$low * $height / 9.0}] $width [expr {$high * $height / 9.0}]]
}
regsub -- $whole $text $rects text
set file [open $lef w]
puts -nonewline $file $text
close $file
