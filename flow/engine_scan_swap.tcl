source [file dirname [info script]]/engine_open.tcl
open_engine_stage grid
set block [ord::get_db_block]

# SCAN FLOPS
# Every plain flop is rebuilt under its own name as the scan flop of its size
# and threshold flavour, because the kit's scan flops have two more pins and
# the master cannot simply be swapped. The new flop keeps the old one's fence,
# and its scan enable goes to scan_en. Scan inputs stay open until the chains
# are stitched after global placement. The reset synchronizer flops have an
# asynchronous clear, for which the kit has no scan flop, so they stay out.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set flop_name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $flop_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr swapped
    } elseif {[string match DFF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
        lappend kept "[$inst getName] $name"
    }
}
puts "engine_scan_swap: $swapped flops swapped to scan flops"
foreach line $kept {
    puts "engine_scan_swap: left out $line"
}

save_stage scan_swap
