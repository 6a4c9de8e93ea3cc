source [file dirname [info script]]/engine_open.tcl
open_engine_stage final

# The chip sees the engine as a block: every layer in use is blocked over the die, and the pins
# and supply pins stay as routed.
set views [file join $::env(FLOW_STAGE_DIR) views]
file mkdir $views
set lef $views/$::env(FLOW_DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

# OPEN M6 BANDS
# The reserved M6 bands of each tile row run free across the whole engine, channels included,
# so the chip may route its own buses there. The obstruction over the die becomes strips
# between the bands: the second, fifth and eighth ninth of each tile's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set bands {}
foreach inst [engine_tiles] {
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set ninth [expr {([$box yMax] - [$box yMin]) / double($dbu) / 9.0}]
    foreach first {1 4 7} {
        lappend bands [list [expr {$low + $first * $ninth}] [expr {$low + ($first + 1) * $ninth}]]
    }
}
set bands [lsort -unique -real -index 0 $bands]

set file [open $lef]
set text [read $file]
close $file
set whole {LAYER M6 ;\s*RECT\s+0 (-?[0-9.]+) [0-9.]+ (-?[0-9.]+) ;}
if {[regexp -all -- $whole $text] != 1 || ![regexp -- $whole $text -> bottom top]} {
    error "the abstract has no single M6 obstruction over the whole engine"
}
set rects "LAYER M6 ;"
set from $bottom
foreach band $bands {
    lassign $band low high
    append rects [format "\n     RECT  0 %.3f %.3f %.3f ;" $from $width $low]
    set from $high
}
append rects [format "\n     RECT  0 %.3f %.3f %s ;" $from $width $top]
regsub -- $whole $text $rects text
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "engine abstract: M6 opened in [llength $bands] bands"
