# The pins of a net, in a form that compares across stages.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc read_base_cells {} {
    set cells [dict create]
    set file [open $::env(FLOW_STAGE_DIR)/base_cells.txt]
    while {[gets $file line] >= 0} {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    return $cells
}

# Every cell of the base is locked, so that the legaliser moves only cells that are new.
proc legalise_new_cells {} {
    set base [read_base_cells]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $base [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    join_fences
    detailed_placement
    set moved 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
        lassign [dict get $base [$inst getName]] master x y orient
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    if {$moved} {
        error "the legaliser moved $moved locked cells of the base"
    }
    puts "legalised with [llength $locked] cells of the base locked"
}

# The base's cells are held as they are, so that repair sizes and buffers the new logic alone.
# What that cannot close, threshold swaps close on the base's cells of the same paths: a swap
# keeps the cell's footprint and pins, so nothing moves and no wire changes.
proc repair_new_logic {} {
    set base [read_base_cells]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $base [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_design_with_test_ports
    repair_timing -setup -setup_margin 25 -skip_cell_moves
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    repair_timing -setup -setup_margin 25 -sequence vt_swap -match_cell_footprint
    repair_timing -hold -hold_margin 5 -hold_missed_only
}
