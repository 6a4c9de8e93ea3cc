read_db $::env(FLOW_NETLIST_DB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers and decaps are left out. They have supply pins alone and no timing model for the
# equivalence check to read.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
puts "physical cells left out: [llength $physical] masters"

write_verilog -remove_cells $physical $::env(FLOW_NETLIST)

# COPY FOR THE EQUIVALENCE CHECK
# The scan outputs are tied off in the RTL and carry the chains here, so the copy that is
# compared loses them as ports. Their drivers stay, on plain wires of the same name.
set omitted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    if {$base in $::env(FLOW_CHECK_OMIT_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr omitted
    }
}
if {$omitted == 0} {
    error "no port of $::env(FLOW_CHECK_OMIT_PORTS) in the layout"
}
puts "ports left out of the copy: $omitted"

write_verilog -remove_cells $physical $::env(FLOW_CHECK_NETLIST)
