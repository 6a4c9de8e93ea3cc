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

# SUPPLY PIN SEGMENTS
# The engine's grid analysis loads a block's supply current at the middle of each pin shape,
# so a whole M6 strap drew the tile's current at one point, 4 um from the nearest engine strap,
# and read 5% of drop there. Inside the tile the M5 straps feed each M6 strap every 5.4 um, so
# each pin is split into abutting pieces, one around each M5 strap of its net. The metal is
# unchanged.
proc strap_centers {block net_name layer_name} {
    set centers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        }
    }
    return [lsort -real -unique $centers]
}

foreach net {VDD VSS} {
    set centers [strap_centers $block $net M5]
    if {[llength $centers] < 2} {
        error "$net has no M5 straps to split its pins by"
    }
    set cuts {}
    foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
        lappend cuts [expr {($left + $right) / 2.0}]
    }
    regexp -indices "  PIN $net\n.*?  END $net\n" $text range
    set pin [string range $text {*}$range]
    set pieces 0
    set lines {}
    foreach line [split $pin \n] {
        if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2] || $x2 - $x1 < 20} {
            lappend lines $line
            continue
        }
        set start $x1
        foreach cut $cuts {
            if {$cut <= $start || $cut >= $x2} continue
            lappend lines [format "%sRECT %.3f %s %.3f %s ;" $indent $start $y1 $cut $y2]
            set start $cut
            incr pieces
        }
        lappend lines [format "%sRECT %.3f %s %s %s ;" $indent $start $y1 $x2 $y2]
        incr pieces
    }
    set text [string replace $text {*}$range [join $lines \n]]
    puts "$net: pin shapes split into $pieces pieces"
}

set file [open $lef w]
puts -nonewline $file $text
close $file
