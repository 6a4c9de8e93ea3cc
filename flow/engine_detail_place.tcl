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

# PORT BUFFERS AFTER REPAIR
# Repair takes out buffers that it finds slow, and on ring_rst_n it once left the reset
# synchronizer's logic on the pin. The loads of any input that meet logic are therefore put
# behind a buffer of their own, buffers already on the net staying there, and every buffer on a
# port's net is then kept as it is.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk} || $net eq "NULL"} continue
    set logic {}
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend logic [sta::db_to_sta_pin $iterm]
        }
    }
    if {![llength $logic]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $logic \
        -buffer_name ${name}_input -net_name ${name}_buffered
    puts "input buffer added on $name for [llength $logic] loads"
}

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "port buffers kept: $kept"

# PORT HOLD DELAY
# An input's minimum delay counts from the mean clock arrival, and the timer gives a port path
# no reconvergence credit, so 5% OCV on about 290 ps of insertion at FF, the hold uncertainty
# and the flop's hold time ask about 45 ps of every input that ends at a register, 5 ps more
# on the routed wires. The port buffer of each such input becomes a delay buffer (about 25 ps at
# FF), and a delay cell of about 37 ps stands behind it, where hold repair put five buffers or
# more (engine-5).
set delay_cell HB4xp67_ASAP7_75t_R
set port_delay_master [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R]
set delayed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {![regexp {^(q_|ld_|ring_in_|scan_in\[2[4-6]\])} $name]} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set loads {}
        set registers 1
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || ![string match SDFH* [$master getName]] || [[$load getMTerm] getName] ni {D SI}} {
                set registers 0
            }
            lappend loads [sta::db_to_sta_pin $load]
        }
        if {!$registers || ![llength $loads] || [llength $loads] > 2} continue
        regsub -all {[\[\]]} $name _ base
        set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads \
            -buffer_name ${base}_hold_delay -net_name ${base}_delayed]]
        $delay setDoNotTouch 1
        $buffer setDoNotTouch 0
        $buffer swapMaster $port_delay_master
        $buffer setDoNotTouch 1
        incr delayed
    }
}
puts "port hold delays: $delayed"

# LEGALISE
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed
