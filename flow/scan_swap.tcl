source [file dirname [info script]]/common.tcl
open_stage grid

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# SWAP
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same size and threshold, under the same
# name. SE goes to scan_en now. Until the chains are stitched, SI reads the flop's own D, which
# keeps the function in every mode and gives placement no extra net to pull on.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge size vt]} {
        error "[$inst getName]: $name has no scan twin"
    }
    lappend flops $inst [$db findMaster SDF$edge$size$vt]
}

set swapped 0
foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect
save_stage scan_swap
