# Placed netlist for the scan shift check

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Last flip-flop of a chain, found back from its output gate through buffers
proc chain_last_flop {index} {
    set gate [[ord::get_db_block] findInst scan_out_gate_$index]
    if {$gate eq "NULL"} { error "scan netlist: no output gate for chain $index" }
    set net [[$gate findITerm A] getNet]
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}

# Plant the requested fault. Both faults keep every cell, so only the chain order changes.
#   swap A B   the last flip-flops of chains A and B take each other's scan input
#   bypass A   the output gate of chain A reads the scan input of its last flip-flop
set fault [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]
switch -- [lindex $fault 0] {
    "" {
        puts "scan netlist: as placed"
    }
    swap {
        lassign $fault kind first second
        set first_pin [[chain_last_flop $first] findITerm SCD]
        set second_pin [[chain_last_flop $second] findITerm SCD]
        set first_net [$first_pin getNet]
        set second_net [$second_pin getNet]
        $first_pin disconnect
        $second_pin disconnect
        $first_pin connect $second_net
        $second_pin connect $first_net
        puts "scan netlist: swapped the scan inputs of the last flip-flops of chains $first and $second"
    }
    bypass {
        lassign $fault kind chain
        set last [chain_last_flop $chain]
        set gate_pin [[$block findInst scan_out_gate_$chain] findITerm A]
        $gate_pin disconnect
        $gate_pin connect [[$last findITerm SCD] getNet]
        puts "scan netlist: chain $chain bypasses [$last getName]"
    }
    default {
        error "scan netlist: unknown fault $fault"
    }
}

write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST)"
