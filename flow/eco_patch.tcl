source [file dirname [info script]]/engine_open.tcl
source [file dirname [info script]]/eco_open.tcl

# BASE ENGINE
read_corner_views
read_db $::env(FLOW_BASE_DIR)/final.odb
set ::clock_tree_built 1
read_tree_constraints
set_engine_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BASE_DIR)/final.spef
}
refresh_engine_constraints
report_corners base

# Every cell of the base but fill is listed with its place, for the count of changes at the
# end, and every signal net with its pins, so that routing redoes the nets whose pins change.
set listing [open $::env(FLOW_STAGE_DIR)/base_cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    puts $listing [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
}
close $listing
set listing [open $::env(FLOW_STAGE_DIR)/base_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $listing [list [$net getName] [net_pins $net]]
}
close $listing

# CELL FUNCTIONS
# The patch is found by simulation. Each cell's function comes from its Liberty view, and
# registers, tiles and ports are the leaves of the logic.
set words 256
set mask [expr {(1 << (32 * $words)) - 1}]
set ::gate_count 0

proc master_kind {name} {
    if {[info exists ::kind($name)]} {
        return $::kind($name)
    }
    set master [[ord::get_db] findMaster $name]
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set kind combinational
    if {[$master isBlock]} {
        set kind block
    } elseif {![llength $outputs]} {
        set kind physical
    }
    set ::buffer($name) 0
    foreach output $outputs {
        if {$kind ne "combinational"} break
        set function ""
        set pin [lindex [get_lib_pins -quiet */$name/$output] 0]
        if {$pin ne ""} {
            set function [string trim [get_property $pin function]]
        }
        set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set foreign 0
        foreach input $names {
            if {$input ni $inputs} {
                set foreign 1
            }
        }
        if {$function eq "1"} {
            set kind tie_high
        } elseif {$function eq "0"} {
            set kind tie_low
        } elseif {$function eq "" || $foreign} {
            set kind register
        } elseif {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
            error "eco_patch: $name/$output has a function that is not read here: $function"
        } else {
            set body [string map {! ~ * & + |} $function]
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
            set procedure gate_[incr ::gate_count]
            proc $procedure $names "expr {($body) & \$::mask}"
            set ::gate($name,$output) [list $procedure $names]
            if {[llength $names] == 1 && $function eq [lindex $names 0]} {
                set ::buffer($name) 1
            }
        }
    }
    set ::kind($name) $kind
    set ::inputs($name) $inputs
    set ::outputs($name) $outputs
    return $kind
}

# A register is known by its RTL name, without the suffix that synthesis gives its kind.
proc register_name {inst} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $inst] {} name
    return $name
}

proc leaf_name {side inst pin} {
    if {$inst eq ""} {
        return "port $pin"
    }
    if {$::kind($::cell_master($side,$inst)) eq "register"} {
        return "register [register_name $inst] $pin"
    }
    return "block $inst $pin"
}

# LAYOUT NETLIST
# The same model is read from the base now and from the patched layout at the end.
proc read_layout {side} {
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[master_kind $master] eq "physical"} continue
        set name [$inst getName]
        set ::cell_master($side,$name) $master
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in $::outputs($master)} {
                set ::driver($side,[$net getName]) [list $name $pin]
            } else {
                lappend ::loads($side,[$net getName]) [list $name $pin]
            }
            dict set pins $pin [$net getName]
        }
        set ::cell_pins($side,$name) $pins
    }
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set ::driver($side,[$net getName]) [list "" [$bterm getName]]
        } else {
            set ::output_net($side,[$bterm getName]) [$net getName]
        }
    }
}
read_layout base

# ECO NETLIST
# The synthesized netlist is flat. Buses on the tiles' pins are listed from their top bit.
proc net_name {text} {
    string trim [string trimleft [string trim $text] \\]
}

set file [open $::env(FLOW_ECO_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
set eco_cells {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low port]} {
        set bits [list $port]
        if {$range ne ""} {
            set bits {}
            for {set index $low} {$index <= $high} {incr index} {
                lappend bits "$port\[$index\]"
            }
        }
        foreach bit $bits {
            if {$direction eq "input"} {
                set driver(eco,$bit) [list "" $bit]
            } else {
                set output_net(eco,$bit) $bit
            }
        }
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module wire}} continue
    set name [net_name $name]
    master_kind $master
    set cell_master(eco,$name) $master
    set pins {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        set value [string trim $value]
        if {[string index $value 0] eq "\{"} {
            set bits [lmap bit [split [string trim $value "{} "] ,] {net_name $bit}]
            set width [llength $bits]
            foreach bit $bits {
                incr width -1
                dict set pins "$pin\[$width\]" $bit
            }
        } elseif {$value ne ""} {
            dict set pins $pin [net_name $value]
        }
    }
    dict for {pin net} $pins {
        if {$pin in $::outputs($master)} {
            set driver(eco,$net) [list $name $pin]
        }
    }
    set cell_pins(eco,$name) $pins
    lappend eco_cells $name
}
puts "eco_patch: [llength $eco_cells] cells in the ECO netlist"

# SIMULATION
# Every leaf gets the same random words in both netlists, and every net a signature of
# 8192 bits and the set of leaves that reach it. A quarter of the words lean to 0 and a quarter
# to 1, so that wide conditions (an address compare, say) come true often enough to be seen.
# Two nets with the same signature are taken to be equal, and the equivalence check of the
# result proves it.
set leaf_count 0

proc leaf {side net key} {
    if {![info exists ::leaf_value($key)]} {
        set value 0
        for {set word 0} {$word < $::words} {incr word} {
            set bits [expr {int(rand() * 4294967296.0)}]
            if {$word >= 3 * $::words / 4} {
                set bits [expr {$bits | int(rand() * 4294967296.0)}]
            } elseif {$word >= $::words / 2} {
                set bits [expr {$bits & int(rand() * 4294967296.0)}]
            }
            set value [expr {($value << 32) | $bits}]
        }
        set ::leaf_value($key) $value
    }
    if {![info exists ::leaf_bit($key)]} {
        set ::leaf_bit($key) [expr {1 << $::leaf_count}]
        incr ::leaf_count
    }
    if {[info exists ::held($side,$key)]} {
        set ::signature($side,$net) $::held($side,$key)
        set ::support($side,$net) 0
        return
    }
    set ::signature($side,$net) $::leaf_value($key)
    set ::support($side,$net) $::leaf_bit($key)
}

# A fresh draw of the leaves' words, for every side at once.
proc draw_patterns {seed} {
    expr {srand($seed)}
    array unset ::leaf_value
    array unset ::signature
    array unset ::support
}
draw_patterns 20261223

# A side is a netlist with values of its own: base, eco and final (the patched layout) as they
# are, zero the ECO netlist with its new registers in their reset state, and trial the base with
# some pins fed other values. Where a side names the nets that its changes can reach, all others
# take the base's values.
array set netlist {base base eco eco zero eco trial base final final}

proc evaluate {side net} {
    if {[info exists ::signature($side,$net)]} return
    if {[info exists ::affected($side)] && ![dict exists $::affected($side) $net]} {
        evaluate base $net
        set ::signature($side,$net) $::signature(base,$net)
        set ::support($side,$net) $::support(base,$net)
        return
    }
    set from $::netlist($side)
    if {![info exists ::driver($from,$net)]} {
        leaf $side $net "undriven $from $net"
        return
    }
    lassign $::driver($from,$net) inst pin
    if {$inst eq ""} {
        leaf $side $net "port $pin"
        return
    }
    set master $::cell_master($from,$inst)
    switch $::kind($master) {
        combinational {
            if {[info exists ::visiting($side,$net)]} {
                error "eco_patch: $net closes a loop in the $side netlist"
            }
            set ::visiting($side,$net) 1
            lassign $::gate($master,$pin) procedure inputs
            set values {}
            set support 0
            foreach input $inputs {
                if {[info exists ::pin_value($side,$inst,$input)]} {
                    lassign $::pin_value($side,$inst,$input) value leaves
                } else {
                    if {![dict exists $::cell_pins($from,$inst) $input]} {
                        error "eco_patch: $input of $inst in the $from netlist is open"
                    }
                    set source [dict get $::cell_pins($from,$inst) $input]
                    evaluate $side $source
                    set value $::signature($side,$source)
                    set leaves $::support($side,$source)
                }
                lappend values $value
                set support [expr {$support | $leaves}]
            }
            set ::signature($side,$net) [$procedure {*}$values]
            set ::support($side,$net) $support
            unset ::visiting($side,$net)
        }
        tie_high {
            set ::signature($side,$net) $::mask
            set ::support($side,$net) 0
        }
        tie_low {
            set ::signature($side,$net) 0
            set ::support($side,$net) 0
        }
        default {
            leaf $side $net [leaf_name $from $inst $pin]
        }
    }
}

proc value {side net} {
    evaluate $side $net
    list $::signature($side,$net) $::support($side,$net)
}

proc pin_value {side inst pin} {
    if {[info exists ::pin_value($side,$inst,$pin)]} {
        return $::pin_value($side,$inst,$pin)
    }
    value $side [dict get $::cell_pins($::netlist($side),$inst) $pin]
}

# Nets are looked up by signature and by the new registers that reach them, so that logic that
# differs from the base only on a rare condition of a new register is never taken for the
# base's. Other leaves are left out of the key, because equal logic can read different leaves
# where synthesis left a redundant input. Signatures with few zeros or few ones are never looked
# up, so that a rare condition is not taken for a constant.
proc function_key {side net} {
    evaluate $side $net
    set value $::signature($side,$net)
    set ones [string length [string map {0 ""} [format %llb $value]]]
    if {$ones < 8 || $ones > 32 * $::words - 8} {
        return ""
    }
    return "$value [expr {$::support($side,$net) & $::new_leaves}]"
}

# ENDPOINTS
# Register inputs but the clock, tile inputs but the clock and scan pins, and outputs but the
# scan outputs, which the layout rewires. The base's spare flops belong to no netlist.
set base_register [dict create]
foreach key [array names cell_master base,*] {
    set inst [string range $key 5 end]
    if {$kind($cell_master($key)) eq "register" && ![string match spare_* $inst]} {
        dict set base_register [register_name $inst] $inst
    }
}
set layout_register $base_register

set endpoints {}
set new_registers {}
foreach inst $eco_cells {
    set master $cell_master(eco,$inst)
    switch $kind($master) {
        register {
            set name [register_name $inst]
            if {![dict exists $base_register $name]} {
                lappend new_registers $inst
                continue
            }
            set base_inst [dict get $base_register $name]
            dict unset base_register $name
            foreach pin $inputs($master) {
                if {$pin eq "CLK"} continue
                lappend endpoints [list $base_inst $pin [dict get $cell_pins(eco,$inst) $pin]]
            }
        }
        block {
            foreach pin $inputs($master) {
                set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
                if {[$mterm getSigType] eq "CLOCK" || [string match scan_* $pin] || $pin eq "test_mode"} continue
                if {![dict exists $cell_pins(eco,$inst) $pin]} continue
                lappend endpoints [list $inst $pin [dict get $cell_pins(eco,$inst) $pin]]
            }
        }
    }
}
if {[dict size $base_register]} {
    error "eco_patch: registers of the base missing from the ECO netlist: [dict keys $base_register]"
}
foreach endpoint $endpoints {
    lassign $endpoint inst pin
    if {![dict exists $cell_pins(base,$inst) $pin]} {
        error "eco_patch: $inst/$pin is open in the base"
    }
}
foreach key [array names output_net eco,*] {
    set port [string range $key 4 end]
    if {[string match scan_out* $port]} continue
    if {[value eco $output_net($key)] ne [value base $output_net(base,$port)]} {
        error "eco_patch: output $port changes, which the patch does not handle"
    }
}

# CHANGED INPUTS
# Only the new registers bring a change, so an input changes where the ECO netlist's cone of it
# reaches one of them. With the new registers in their reset state every input must have its
# value in the base, and the others must have it as they are. The new flops store their
# complement, so they hold ones.
set new_leaves 0
foreach inst $new_registers {
    set key "register [register_name $inst] QN"
    leaf eco [dict get $cell_pins(eco,$inst) QN] $key
    set new_leaves [expr {$new_leaves | $leaf_bit($key)}]
    set held(zero,$key) $mask
}

proc changes {net} {
    evaluate eco $net
    expr {($::support(eco,$net) & $::new_leaves) != 0}
}

set changed {}
foreach endpoint $endpoints {
    lassign $endpoint inst pin net
    set old [lindex [pin_value base $inst $pin] 0]
    if {[lindex [value zero $net] 0] != $old} {
        error "eco_patch: $inst/$pin differs from the base with the new registers at reset"
    }
    if {[changes $net]} {
        lappend changed $endpoint
    } elseif {[lindex [value eco $net] 0] != $old} {
        error "eco_patch: $inst/$pin differs from the base though no new register reaches it"
    }
}
puts "eco_patch: [llength $endpoints] inputs compared, [llength $changed] reached by new registers, [llength $new_registers] new registers"
foreach endpoint $changed {
    puts "eco_patch: changed [lindex $endpoint 0]/[lindex $endpoint 1]"
}

# NETS AND LOADS
# The nets that a set of cells reaches through logic, in one side's netlist.
# A register's own output is counted, but not what it feeds, since a register is a leaf.
proc reached_nets {side cells} {
    set reached [dict create]
    set pending {}
    foreach inst $cells {
        set master $::cell_master($side,$inst)
        if {$::kind($master) eq "combinational"} {
            lappend pending $inst
            continue
        }
        foreach output $::outputs($master) {
            if {[dict exists $::cell_pins($side,$inst) $output]} {
                dict set reached [dict get $::cell_pins($side,$inst) $output] 1
            }
        }
    }
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach output $::outputs($::cell_master($side,$inst)) {
            if {![dict exists $::cell_pins($side,$inst) $output]} continue
            set net [dict get $::cell_pins($side,$inst) $output]
            if {[dict exists $reached $net]} continue
            dict set reached $net 1
            if {![info exists ::loads($side,$net)]} continue
            foreach load $::loads($side,$net) {
                set next [lindex $load 0]
                if {$::kind($::cell_master($side,$next)) eq "combinational"} {
                    lappend pending $next
                }
            }
        }
    }
    return $reached
}

# The loads of a net, through buffers.
proc sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {![info exists ::loads(base,$net)]} continue
        foreach load $::loads(base,$net) {
            lassign $load inst pin
            set master $::cell_master(base,$inst)
            if {$::kind($master) eq "combinational" && $::buffer($master)} {
                lappend pending [dict get $::cell_pins(base,$inst) [lindex $::outputs($master) 0]]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

# REDIRECTED TILE FIELD
# Mirroring sends a lane to the other tile of its pair, which is the lane's tile field with
# bit 0 flipped. The base's credit check and lane routing read the field, so the dispatcher's
# change is made there alone: their loads of bit 0 (and of its complement) take the redirected
# bit, and the payload keeps the addressed tile. Every other changed input gets a copy of its
# cone from the ECO netlist further below.
#
# Each lane's field is found at the payload register, which takes it as bits 39 to 41 of the
# lane's 43 (op, tile, tag, symbol, position). The free counters have five bits a tile. A lane
# of tile 2p is redirected where pair p is enabled and tile 2p+1 has more free entries, and a
# lane of tile 2p+1 where tile 2p has more, so the bit that the credit check sees is
#     bit0 ? !even_ahead : odd_ahead
# of the lane's pair. Lanes of tiles 6 and 7 select no pair and are never redirected.
set lanes 4
set lane_bits 43
set tile_bit 39
set pairs 3
set free_bits 5

proc q_value {register} {
    set key "register $register QN"
    if {![info exists ::leaf_value($key)]} {
        error "eco_patch: no register $register in the base"
    }
    expr {~$::leaf_value($key) & $::mask}
}

proc layout_nets_of {value} {
    set found {}
    foreach key [array names ::signature base,*] {
        if {$::signature($key) != $value} continue
        set net [string range $key 5 end]
        lassign $::driver(base,$net) inst
        if {$inst ne "" && $::buffer($::cell_master(base,$inst))} continue
        lappend found $net
    }
    return $found
}

proc eco_nets_of {value} {
    set found {}
    foreach key [array names ::signature eco,*] {
        if {$::signature($key) == $value} {
            lappend found [string range $key 4 end]
        }
    }
    return $found
}

foreach endpoint $endpoints {
    pin_value base [lindex $endpoint 0] [lindex $endpoint 1]
    value eco [lindex $endpoint 2]
}

# Pair choices
for {set pair 0} {$pair < $pairs} {incr pair} {
    set greater 0
    set equal $mask
    for {set bit [expr {$free_bits - 1}]} {$bit >= 0} {incr bit -1} {
        set even_bit [q_value "u_dispatcher.free\[[expr {2 * $pair * $free_bits + $bit}]\]"]
        set odd_bit [q_value "u_dispatcher.free\[[expr {(2 * $pair + 1) * $free_bits + $bit}]\]"]
        set greater [expr {$greater | ($equal & $even_bit & ~$odd_bit)}]
        set equal [expr {$equal & ~($even_bit ^ $odd_bit) & $mask}]
    }
    set enable [q_value "u_top_registers.mirror_enable\[$pair\]"]
    set choice(even,$pair) [expr {$enable & $greater}]
    set choice(odd,$pair) [expr {$enable & ~($greater | $equal) & $mask}]
    foreach side {even odd} {
        set nets [eco_nets_of $choice($side,$pair)]
        set inverted 0
        if {![llength $nets]} {
            set nets [eco_nets_of [expr {~$choice($side,$pair) & $mask}]]
            set inverted 1
        }
        if {![llength $nets]} {
            error "eco_patch: the ECO netlist has no net for the $side tile of pair $pair ahead"
        }
        set choice_net($side,$pair) [list [lindex $nets 0] $inverted]
    }
}

# Fields of the lanes
set payload_registers [dict create]
dict for {name inst} $layout_register {
    if {[string match u_dispatcher.payload\\\[* $name]} {
        dict set payload_registers $inst 1
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach bit {0 1 2} {
        set register [dict get $layout_register "u_dispatcher.payload\[[expr {$lane * $lane_bits + $tile_bit + $bit}]\]"]
        set value [lindex [pin_value base $register D] 0]
        set field($lane,$bit) [list $value [layout_nets_of $value] [layout_nets_of [expr {~$value & $mask}]]]
        if {![llength [lindex $field($lane,$bit) 1]] && ![llength [lindex $field($lane,$bit) 2]]} {
            error "eco_patch: no net of the base carries bit $bit of lane $lane's tile field"
        }
    }
}

# The loads of bit 0 that the credit check and routing own: every load of a net with that
# value or its complement, through buffers, but the payload registers and the gates that only
# turn one such net into another.
proc field_loads {lane} {
    lassign $::field($lane,0) value true_nets inverted_nets
    set class [concat $true_nets $inverted_nets]
    set found {}
    foreach polarity {1 0} nets [list $true_nets $inverted_nets] {
        foreach net $nets {
            foreach load [sinks $net] {
                lassign $load inst pin
                if {[dict exists $::payload_registers $inst]} continue
                set master $::cell_master(base,$inst)
                set output [expr {[llength $::outputs($master)] ? [dict get $::cell_pins(base,$inst) [lindex $::outputs($master) 0]] : ""}]
                if {$output in $class} continue
                lappend found [list $inst $pin $polarity]
            }
        }
    }
    return $found
}

# Simulated first: the base with those loads fed the redirected bit must give every changed
# input its value in the ECO netlist. An input that differs, or that no new register reaches
# that way, is left for a copy.
set enable_leaves 0
for {set pair 0} {$pair < $pairs} {incr pair} {
    set enable_leaves [expr {$enable_leaves | $leaf_bit(register\ u_top_registers.mirror_enable\[$pair\]\ QN)}]
}
set redirected {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set high [lindex $field($lane,2) 0]
    set low [lindex $field($lane,1) 0]
    set pick(0) [expr {~$high & ~$low & $mask}]
    set pick(1) [expr {~$high & $low & $mask}]
    set pick(2) [expr {$high & ~$low & $mask}]
    set even_ahead 0
    set odd_ahead 0
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set even_ahead [expr {$even_ahead | ($pick($pair) & $choice(even,$pair))}]
        set odd_ahead [expr {$odd_ahead | ($pick($pair) & $choice(odd,$pair))}]
    }
    set bit0 [lindex $field($lane,0) 0]
    set seen_bit [expr {($bit0 & ~$even_ahead) | (~$bit0 & $odd_ahead & $mask)}]
    foreach load [field_loads $lane] {
        lassign $load inst pin polarity
        set pin_value(trial,$inst,$pin) [list [expr {$polarity ? $seen_bit : ~$seen_bit & $mask}] $enable_leaves]
        lappend redirected [list $lane $inst $pin $polarity]
    }
}
set copies {}
foreach endpoint $changed {
    lassign $endpoint inst pin net
    lassign [value eco $net] value leaves
    lassign [pin_value trial $inst $pin] trial_value trial_leaves
    if {$value != $trial_value || !($trial_leaves & $new_leaves)} {
        lappend copies $endpoint
    }
}
puts "eco_patch: [llength $redirected] loads of the tile field redirected, [llength $copies] changed inputs left for copies"
foreach endpoint $copies {
    puts "eco_patch: copy for [lindex $endpoint 0]/[lindex $endpoint 1]"
}

# PATCH
# New cells copy the ECO netlist's cells under its names with a prefix. Copies reuse a net of
# the base of the same value, but never one that the redirected loads reach, whose value
# changes.
set new_cells {}
set fence_group [lindex [[$block findRegion u_dispatcher] getGroups] 0]

set changing [reached_nets base [lmap load $redirected {lindex $load 1}]]
foreach key [array names signature base,*] {
    set net [string range $key 5 end]
    if {[dict exists $changing $net]} continue
    set function [function_key base $net]
    if {$function eq ""} continue
    lassign $driver(base,$net) inst
    set buffered [expr {$inst ne "" && $buffer($cell_master(base,$inst))}]
    if {![info exists kept_net($function)] || (!$buffered && [lindex $kept_net($function) 1])} {
        set kept_net($function) [list $net $buffered]
    }
}

proc layout_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc base_name {name} {
    string map {\[ \\\[ \] \\\]} $name
}

proc output_net {inst pin} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "${inst}_$pin"]
    }
    return [[$iterm getNet] getName]
}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::new_cells $inst
    set ::fenced($name) $::fenced_now
    return $inst
}

proc copy_cell {inst} {
    if {[info exists ::copied($inst)]} {
        return $::copied($inst)
    }
    set copy [new_cell $::cell_master(eco,$inst) "eco$inst"]
    set ::copied($inst) $copy
    dict for {pin net} $::cell_pins(eco,$inst) {
        if {$pin in $::inputs($::cell_master(eco,$inst))} {
            [$copy findITerm $pin] connect [layout_net [resolve $net]]
        }
    }
    return $copy
}

proc resolve {net} {
    if {[info exists ::resolved($net)]} {
        return $::resolved($net)
    }
    if {![info exists ::driver(eco,$net)]} {
        error "eco_patch: $net has no driver in the ECO netlist"
    }
    lassign $::driver(eco,$net) inst pin
    if {$inst eq ""} {
        set result [[[$::block findBTerm $pin] getNet] getName]
    } else {
        set master $::cell_master(eco,$inst)
        switch $::kind($master) {
            register {
                set result [output_net [dict get $::layout_register [register_name $inst]] $pin]
            }
            block {
                set result [output_net $inst $pin]
            }
            default {
                set function [function_key eco $net]
                if {$::kind($master) eq "combinational" && [info exists ::kept_net($function)]} {
                    set result [lindex $::kept_net($function) 0]
                } elseif {$::kind($master) eq "combinational" && $::buffer($master)} {
                    set result [resolve [dict get $::cell_pins(eco,$inst) [lindex $::inputs($master) 0]]]
                } else {
                    set copy [copy_cell $inst]
                    set result "eco$net"
                    [$copy findITerm $pin] connect [odb::dbNet_create $::block $result]
                }
            }
        }
    }
    set ::resolved($net) $result
    return $result
}

# NEW REGISTERS
# Each is the scan flop of its size and threshold, as the scan swap makes them, under the name
# that synthesis gave it.
set fenced_now 0
set new_flops {}
foreach inst $new_registers {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $cell_master(eco,$inst) -> size flavour]} {
        error "eco_patch: new register $inst is a $cell_master(eco,$inst), which has no scan twin here"
    }
    set flop [new_cell SDFHx${size}_ASAP7_75t_$flavour [base_name $inst]]
    lappend new_flops [list $flop $inst]
    dict set layout_register [register_name $inst] [$flop getName]
    set output [dict get $cell_pins(eco,$inst) QN]
    set net [odb::dbNet_create $block "eco$output"]
    [$flop findITerm QN] connect $net
    set resolved($output) [$net getName]
}

# REDIRECTION LOGIC
# A few gates a lane, in the dispatcher's fence: the lane's pair from the field's upper bits,
# the two pair choices of that pair, and the seen bit in both polarities. The pair choices
# are copies of the ECO netlist's.
set fenced_now 1
proc polarity_net {lane bit true} {
    lassign $::field($lane,$bit) value true_nets inverted_nets
    set nets [expr {$true ? $true_nets : $inverted_nets}]
    if {[llength $nets]} {
        return [$::block findNet [lindex $nets 0]]
    }
    set other [expr {$true ? [lindex $inverted_nets 0] : [lindex $true_nets 0]}]
    return [gate INVx1_ASAP7_75t_R "eco_lane${lane}_bit${bit}_[expr {$true ? "true" : "inverted"}]" A [$::block findNet $other]]
}

# $(gate MASTER NAME PIN NET ...) places a new gate on the given inputs and returns its output net.
proc gate {master name args} {
    set inst [new_cell $master $name]
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach side {even odd} {
        lassign $choice_net($side,$pair) net inverted
        set ahead [layout_net [resolve $net]]
        if {$inverted} {
            set ahead [gate INVx1_ASAP7_75t_R "eco_pair${pair}_${side}_ahead" A $ahead]
        }
        set ahead_net($side,$pair) $ahead
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set high [polarity_net $lane 2 1]
    set high_n [polarity_net $lane 2 0]
    set low [polarity_net $lane 1 1]
    set low_n [polarity_net $lane 1 0]
    set bit0 [polarity_net $lane 0 1]
    set bit0_n [polarity_net $lane 0 0]
    set name eco_lane$lane
    set pick0 [gate NOR2x1_ASAP7_75t_R ${name}_pair0 A $high B $low]
    set pick1 [gate NOR2x1_ASAP7_75t_R ${name}_pair1 A $high B $low_n]
    set pick2 [gate NOR2x1_ASAP7_75t_R ${name}_pair2 A $high_n B $low]
    set even [gate AO222x2_ASAP7_75t_R ${name}_even_ahead A1 $pick0 A2 $ahead_net(even,0) \
        B1 $pick1 B2 $ahead_net(even,1) C1 $pick2 C2 $ahead_net(even,2)]
    set odd [gate AO222x2_ASAP7_75t_R ${name}_odd_ahead A1 $pick0 A2 $ahead_net(odd,0) \
        B1 $pick1 B2 $ahead_net(odd,1) C1 $pick2 C2 $ahead_net(odd,2)]
    set even_n [gate INVx1_ASAP7_75t_R ${name}_even_behind A $even]
    set odd_n [gate INVx1_ASAP7_75t_R ${name}_odd_behind A $odd]
    set seen(1,$lane) [gate AO22x1_ASAP7_75t_R ${name}_seen A1 $bit0 A2 $even_n B1 $bit0_n B2 $odd]
    set seen(0,$lane) [gate AO22x1_ASAP7_75t_R ${name}_seen_inverted A1 $bit0 A2 $even B1 $bit0_n B2 $odd_n]
}

# REWIRING
# The gates that fed a moved pin are candidates for the sweep.
proc cone_cells {net cells} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {![info exists ::driver(base,$net)]} continue
        set inst [lindex $::driver(base,$net) 0]
        if {$inst eq "" || [dict exists $cells $inst]} continue
        if {$::kind($::cell_master(base,$inst)) ni {combinational tie_high tie_low}} continue
        dict set cells $inst 1
        dict for {pin source} $::cell_pins(base,$inst) {
            if {$pin in $::inputs($::cell_master(base,$inst))} {
                lappend pending $source
            }
        }
    }
    return $cells
}

proc rewire {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    set ::sweep [cone_cells [[$iterm getNet] getName] $::sweep]
    $iterm disconnect
    $iterm connect $net
}

set sweep [dict create]
foreach load $redirected {
    lassign $load lane inst pin polarity
    rewire $inst $pin $seen($polarity,$lane)
}
foreach endpoint $copies {
    lassign $endpoint inst pin net
    set fenced_now [expr {[[$block findInst $inst] getGroup] eq $fence_group}]
    rewire $inst $pin [layout_net [resolve $net]]
}
set fenced_now 0
foreach entry $new_flops {
    lassign $entry flop inst
    [$flop findITerm D] connect [layout_net [resolve [dict get $cell_pins(eco,$inst) D]]]
}

# SWEEP
# Gates of the old cones that drive nothing now go, and so do the gates that fed only them.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name [dict keys $sweep] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set load_count 0
        set driven {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
            lappend driven $net
            incr load_count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$load_count > 0} continue
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $driven {
            odb::dbNet_destroy $net
        }
        dict unset sweep $name
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
    }
}
puts "eco_patch: [llength $new_cells] cells added, [llength $removed] removed"

# CHECK
# The patched layout is simulated again on three draws of its own, and every input must now have
# its value in the ECO netlist. Only logic that the patch reaches is simulated anew.
read_layout final
set rebuilt {}
foreach key [array names cell_master final,*] {
    set inst [string range $key 6 end]
    if {![info exists cell_pins(base,$inst)] || $cell_pins(base,$inst) ne $cell_pins($key)} {
        lappend rebuilt $inst
    }
}
set affected(final) [reached_nets final $rebuilt]
foreach entry $new_flops {
    lassign $entry flop inst
    lappend endpoints [list [$flop getName] D [dict get $cell_pins(eco,$inst) D]]
}
foreach seed {20261323 20261324 20261325} {
    draw_patterns $seed
    set wrong 0
    foreach endpoint $endpoints {
        lassign $endpoint inst pin net
        if {[lindex [value eco $net] 0] != [lindex [pin_value final $inst $pin] 0]} {
            puts "eco_patch: $inst/$pin differs from the ECO netlist after the patch"
            incr wrong
        }
    }
    if {$wrong} {
        error "eco_patch: $wrong inputs differ from the ECO netlist after the patch"
    }
}
puts "eco_patch: all [llength $endpoints] inputs equal the ECO netlist's after the patch, on three draws"

# PLACES
# A new cell starts at the mean place of the cells that it connects to, over nets of a few
# pins, and new cells settle among each other in a few rounds. A new register that feeds the
# dispatcher's fence counts its loads in the fence alone, so that the credit loop gets no long
# wire, and its write path and read-back take the distance to the ring node. Cells for the dispatcher stand in its
# fence, and all others are pushed out of it.
set feeds_fence [dict create]
foreach entry $new_flops {
    set flop [lindex $entry 0]
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$load getGroup] eq $fence_group || ([info exists fenced([$load getName])] && $fenced([$load getName]))} {
            dict set feeds_fence [$flop getName] 1
        }
    }
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set fresh [dict create]
foreach inst $new_cells {
    dict set fresh [$inst getName] $inst
}
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[dict exists $feeds_fence [$inst getName]] && ![$iterm isOutputSignal]} continue
        set others [$net getITerms]
        if {[llength $others] > 24} continue
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $feeds_fence [$inst getName]] && [$neighbour getGroup] ne $fence_group &&
                !([info exists fenced([$neighbour getName])] && $fenced([$neighbour getName]))} continue
            if {[dict exists $fresh [$neighbour getName]]} {
                lappend moving [$neighbour getName]
            } else {
                lappend fixed [center $neighbour]
            }
        }
    }
    set neighbours([$inst getName]) [list $fixed $moving]
    if {[llength $fixed]} {
        set x 0.0
        set y 0.0
        foreach point $fixed {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set place([$inst getName]) [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
    }
}
# Cells for the fence are held inside it in every round, so that they do not drift out with
# the registers that feed them.
set fence [lindex [[$block findRegion u_dispatcher] getBoundaries] 0]
set margin [expr {2 * $dbu}]
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
    foreach inst $new_cells {
        set name [$inst getName]
        lassign $neighbours($name) fixed moving
        set points $fixed
        foreach other $moving {
            if {[info exists place($other)]} {
                lappend points $place($other)
            }
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        if {$fenced($name)} {
            set x [expr {min(max($x, [$fence xMin] + $margin), [$fence xMax] - $margin)}]
            set y [expr {min(max($y, [$fence yMin] + $margin), [$fence yMax] - $margin)}]
        }
        set place($name) [list $x $y]
    }
}

set in_fence 0
foreach inst $new_cells {
    set name [$inst getName]
    if {![info exists place($name)]} {
        error "eco_patch: $name connects to no placed cell"
    }
    lassign $place($name) x y
    set inside [expr {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]}]
    if {$fenced($name)} {
        set x [expr {min(max($x, [$fence xMin] + $margin), [$fence xMax] - $margin)}]
        set y [expr {min(max($y, [$fence yMin] + $margin), [$fence yMax] - $margin)}]
        $fence_group addInst $inst
        incr in_fence
    } elseif {$inside} {
        set exits [list \
            [list [expr {$x - [$fence xMin]}] [expr {[$fence xMin] - $margin}] $y] \
            [list [expr {[$fence xMax] - $x}] [expr {[$fence xMax] + $margin}] $y] \
            [list [expr {$y - [$fence yMin]}] $x [expr {[$fence yMin] - $margin}]] \
            [list [expr {[$fence yMax] - $y}] $x [expr {[$fence yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $exits] 0] - x y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
puts "eco_patch: $in_fence new cells in the dispatcher's fence"

# CLOCK LEAVES AND SCAN
# The top's chains were stitched again leaf by leaf after the tree, so a hop between two flops
# of one leaf net serves both the clock and the chain. A new flop joins the hop of its clock
# that it lengthens least, takes that hop's leaf net and scan enable, and keeps the hop's hold
# buffers ahead of it. The tree gains no cell and no branch.
proc clock_root {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# The flop ahead of a scan input, or nothing where the chain starts at a port.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return ""
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|SDFH)} [[$driver getMaster] getName]]} {
            error "eco_patch: the scan path into [[$iterm getInst] getName] meets no flop"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set roots [dict create]
set hops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $fresh [$inst getName]]} continue
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[[$source findITerm CLK] getNet] ne $leaf} continue
    if {![dict exists $roots [$leaf getName]]} {
        dict set roots [$leaf getName] [clock_root $leaf]
    }
    set root [dict get $roots [$leaf getName]]
    if {$root ne ""} {
        lappend hops [list $source $inst $root]
    }
}

foreach entry $new_flops {
    lassign $entry flop inst
    set clock [dict get $cell_pins(eco,$inst) CLK]
    set here [center $flop]
    set best ""
    foreach hop $hops {
        lassign $hop from to root
        if {$root ne $clock} continue
        set detour [expr {[distance [center $from] $here] + [distance $here [center $to]] - [distance [center $from] [center $to]]}]
        if {$best eq "" || $detour < [lindex $best 1]} {
            set best [list $hop $detour]
        }
    }
    if {$best eq ""} {
        error "eco_patch: no scan hop on a leaf of $clock for [$flop getName]"
    }
    lassign [lindex $best 0] from to
    set leaf [[$from findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    set input [$to findITerm SI]
    set hop_net [$input getNet]
    $input disconnect
    [$flop findITerm SI] connect $hop_net
    $input connect [[$flop findITerm QN] getNet]
    set enable [[$from findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    set index [lsearch -exact $hops [lindex $best 0]]
    set hops [lreplace $hops $index $index [list $from $flop $clock] [list $flop $to $clock]]
    puts [format "eco_patch: %s on leaf %s between %s and %s, %.1f um longer" [$flop getName] [$leaf getName] \
        [$from getName] [$to getName] [expr {[lindex $best 1] / double($dbu)}]]
}

# RECORDS
set record [open [report_file eco_patch.txt] w]
puts $record "changed inputs [llength $changed]"
foreach load $redirected {
    lassign $load lane inst pin polarity
    puts $record "redirected lane $lane [expr {$polarity ? "" : "inverted "}]at $inst/$pin"
}
foreach endpoint $copies {
    puts $record "copied cone into [lindex $endpoint 0]/[lindex $endpoint 1]"
}
foreach inst $new_cells {
    puts $record "added [$inst getName] [[$inst getMaster] getName][expr {$fenced([$inst getName]) ? " in the fence" : ""}]"
}
foreach entry $removed {
    puts $record "removed [join $entry]"
}
close $record

save_stage patched
