# Scan insertion

# Excluded flip-flops: synchronizers, reset synchronizers and the clock mux
proc scan_excluded {name} {
    foreach pattern $::scan_excluded_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc is_plain_flop {master} {
    regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]
}

# Swap every plain flip-flop to the scan cell, keeping its name, place and nets.
# The swap is done by replacing the instance, because the scan cell has pins that the plain one lacks.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_cell]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_plain_flop $master]} continue
        set name [$inst getName]
        if {[scan_excluded $name]} {
            incr kept
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
        if {$status ne "NONE"} {
            $scan_inst setLocation $x $y
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: swapped $swapped flip-flops to $::scan_cell, left $kept synchronizer and clock mux flip-flops"
}

# Clock domain of a clock pin: the test mux at its root, through buffers, inverters and clock gates
proc scan_clock_domain {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return unclocked }
        set inst [$driver getInst]
        dict for {domain root} $::clock_roots {
            if {[$inst getName] eq $root} {
                return [expr {$inverted ? "${domain}_falling" : $domain}]
            }
        }
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $cell -> kind]} {
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
            set input [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
        } else {
            return "other_[$inst getName]"
        }
    }
    return unclocked
}

# Split a list of {inst x y} into count groups of near-equal size by alternate cuts of the longer side
proc scan_bisect {flops count} {
    if {$count <= 1} { return [list $flops] }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $flops]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    concat [scan_bisect [lrange $sorted 0 $cut-1] $first] \
        [scan_bisect [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Order a group south to north in bands, alternating direction
proc scan_serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove cells that drive nothing, such as the ties that held the scan outputs low
proc scan_sweep_unloaded {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch]} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} { incr loaded }
            }
            if {$outputs > 0 && $loaded == 0 && ![string match *df* [$master getName]]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Stitch the chains by location, each within one clock domain
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Group the scan flip-flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} continue
        set domain [scan_clock_domain [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend domains $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set total 0
    dict for {domain flops} $domains {
        puts "scan: domain $domain has [llength $flops] flip-flops"
        if {![dict exists $::clock_roots $domain]} {
            puts "scan: warning, domain $domain has no known root; its flip-flops get chains of their own"
        }
        incr total [llength $flops]
    }

    # Share the chains by size, at least one a domain
    set shares {}
    dict for {domain flops} $domains {
        dict set shares $domain [expr {max(1, round(double($::scan_chain_count) * [llength $flops] / $total))}]
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    set spare [expr {$::scan_chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]
    dict incr shares $largest $spare
    if {[dict get $shares $largest] < 1} { error "scan: more clock domains than chains" }

    # Cut each domain into compact groups and order each group
    set chains {}
    dict for {domain flops} $domains {
        foreach group [scan_bisect $flops [dict get $shares $domain]] {
            set xs [lmap flop $group { lindex $flop 1 }]
            set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            lappend chains [list $centre $domain [scan_serpentine $group 25.0]]
        }
    }
    set chains [lsort -real -index 0 $chains]

    # Connect scan enable, scan data and the gated scan outputs
    set scan_enable [scan_port_net scan_en]
    set test_mode [scan_port_net test_mode]
    set gate_master [[ord::get_db] findMaster $::scan_output_gate]
    set port_buffer_master [[ord::get_db] findMaster $::scan_output_buffer]
    set index 0
    foreach chain $chains {
        lassign $chain centre domain flops
        set previous [scan_port_net "scan_in\[$index\]"]
        foreach flop $flops {
            set inst [lindex $flop 0]
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                $q connect $previous
            }
        }
        set out_bterm [$block findBTerm "scan_out\[$index\]"]
        set old_net [$out_bterm getNet]
        if {$old_net ne "NULL"} { $out_bterm disconnect }
        set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        [$gate findITerm X] connect $out_net
        lassign [[lindex $flops end 0] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        # Drive the port from a buffer at its pin, since sign-off wants one between logic and every port
        set port_net [odb::dbNet_create $block "scan_out_port_$index"]
        $out_bterm connect $port_net
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $out_net
        [$buffer findITerm X] connect $port_net
        set pin_box [$out_bterm getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + round(2.0 * [$block getDefUnits])}]
        $buffer setPlacementStatus PLACED
        set last [[lindex $flops end 0] getName]
        puts "scan: chain $index, $domain, [llength $flops] flip-flops, ends on $last"
        incr index
    }
    puts "scan: removed [scan_sweep_unloaded] cells left without loads"
}
