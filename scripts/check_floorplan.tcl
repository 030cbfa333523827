# Floorplan and scan check

source flow/settings.tcl
set database [setting_from_env CHECK_DB $flow_dir/2_place.odb]
set failures 0
proc verdict {item ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "check: %-12s %-4s %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
}

if {![file exists $database]} {
    puts "check: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Outline: the die is an L whose inner vertex is the notch corner
set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points { um [lindex $point 0] }]
set ys [lmap point $points { um [lindex $point 1] }]
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
set notch_x $die_x1
set notch_y $die_y1
foreach x $xs y $ys {
    if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
        set notch_x $x
        set notch_y $y
    }
}
verdict outline [expr {[llength $points] == 6 && $notch_x < $die_x1 && abs($die_x1 - $die_box) < 0.001 && abs($die_y1 - $die_box) < 0.001}] \
    [format "die %.2f x %.2f um (frozen box %.2f um), notch from (%.2f, %.2f)" $die_x1 $die_y1 $die_box $notch_x $notch_y]
set core_x1 [expr {$die_x1 - $core_inset}]
set core_y1 [expr {$die_y1 - $core_inset}]
set corner_x [expr {$notch_x - $core_inset}]
set corner_y [expr {$notch_y - $core_inset}]
set core_area [expr {($core_x1 - $core_inset) * ($core_y1 - $core_inset) - ($core_x1 - $corner_x) * ($core_y1 - $corner_y)}]

# Is a box inside the L core, clear of the inset and the notch
proc inside_core {x0 y0 x1 y1} {
    global core_inset core_x1 core_y1 corner_x corner_y
    set tolerance 0.001
    if {$x0 < $core_inset - $tolerance || $y0 < $core_inset - $tolerance} { return 0 }
    if {$x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} { return 0 }
    if {$x1 > $corner_x + $tolerance && $y1 > $corner_y + $tolerance} { return 0 }
    return 1
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set start [odb::dbDoubleProperty_find $block flow_start_utilization]
set start_value [expr {$start eq "NULL" ? 0.0 : [$start getValue]}]
verdict utilization [expr {abs($start_value - 100.0 * $start_utilization) <= 100.0 * $start_utilization_drift}] \
    [format "start %.2f%% of the L core (target %.0f%% within one point), now %.2f%% with %.0f um2 of cells and %.0f um2 of macros" \
        $start_value [expr {100.0 * $start_utilization}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
        $cell_area $macro_area]

# Macros: orientation, place, halo and the rows that their pins face
set orient_bad {}
set outside {}
set blocked {}
set halos {}
foreach macro $macros {
    set box [$macro getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    set orient [$macro getOrient]
    if {$orient ni {R0 MX}} { lappend orient_bad "[$macro getName] $orient" }
    if {![inside_core $x0 $y0 $x1 $y1]} { lappend outside [$macro getName] }
    set pins_up [expr {$orient eq "MX"}]
    set below [expr {$pins_up ? $macro_halo_other : $macro_halo_pin}]
    set above [expr {$pins_up ? $macro_halo_pin : $macro_halo_other}]
    lappend halos [list [$macro getName] [expr {$x0 - $macro_halo_other}] [expr {$y0 - $below}] \
        [expr {$x1 + $macro_halo_other}] [expr {$y1 + $above}]]
    # The strip beyond the pin-edge halo must be core with room for capture rows
    set probe_y0 [expr {$pins_up ? $y1 + $macro_halo_pin : $y0 - $macro_halo_pin - 20.0}]
    set probe_y1 [expr {$probe_y0 + 20.0}]
    set clear [inside_core $x0 $probe_y0 $x1 $probe_y1]
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[um [$other_box xMax]] > $x0 && [um [$other_box xMin]] < $x1 &&
            [um [$other_box yMax]] > $probe_y0 && [um [$other_box yMin]] < $probe_y1} { set clear 0 }
    }
    if {!$clear} { lappend blocked [$macro getName] }
}
verdict orientation [expr {[llength $orient_bad] == 0}] \
    "[llength $macros] macros in R0 or MX[expr {[llength $orient_bad] ? ", not: $orient_bad" : ""}]"
verdict pin_edges [expr {[llength $blocked] == 0 && [llength $outside] == 0}] \
    "pin edges face rows[expr {[llength $blocked] ? ", blocked: $blocked" : ""}][expr {[llength $outside] ? ", outside the core: $outside" : ""}]"

# Cells: inside the L core and clear of every halo
set stray {}
set in_halo {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend stray "[$inst getName] unplaced"
        continue
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {![inside_core $x0 $y0 $x1 $y1]} { lappend stray [$inst getName] }
    foreach halo $halos {
        lassign $halo name hx0 hy0 hx1 hy1
        if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
            lappend in_halo "[$inst getName] in the halo of $name"
            break
        }
    }
}
verdict keep_outs [expr {[llength $stray] == 0 && [llength $in_halo] == 0}] \
    "[llength $cells] cells, [llength $stray] in the inset or notch, [llength $in_halo] in halos [lrange [concat $stray $in_halo] 0 2]"

# Pins on their edges
proc macro_edges {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} { lappend found [$inst getBBox] }
    }
    return $found
}
set fifo_bottom $die_y1
foreach box [macro_edges RM_IHPSG13_2P_*] { set fifo_bottom [expr {min($fifo_bottom, [um [$box yMin]])}] }
set table_east 0.0
foreach box [macro_edges RM_IHPSG13_1P_256x64_*] { set table_east [expr {max($table_east, [um [$box xMax]])}] }
set banks_west $die_x1
foreach box [concat [macro_edges RM_IHPSG13_1P_256x48_*] [macro_edges RM_IHPSG13_1P_256x16_*]] {
    set banks_west [expr {min($banks_west, [um [$box xMin]])}]
}
proc pin_side {x0 y0 x1 y1} {
    global notch_x notch_y fifo_bottom table_east banks_west
    # Every pin ends on its edge of the outline, the notch edges included
    set edge 0.001
    set corner_reach 30.0
    set on_notch_vertical [expr {abs($x1 - $notch_x) < $edge && $y0 >= $notch_y}]
    set on_notch_horizontal [expr {abs($y1 - $notch_y) < $edge && $x0 >= $notch_x}]
    if {($on_notch_vertical || $on_notch_horizontal) &&
        abs($x1 - $notch_x) + abs($y1 - $notch_y) <= $corner_reach} { return corner }
    if {$on_notch_vertical} { return notch_vertical }
    if {$on_notch_horizontal} { return notch_horizontal }
    if {$x0 < $edge && $y0 >= $notch_y && $y1 <= $fifo_bottom} { return west }
    if {$y0 < $edge && $x0 >= $table_east && $x1 <= $banks_west} { return south }
    return elsewhere
}
set sides {
    clk_xgs corner clk_gpon corner core_rst_n corner pon_mode_xgs corner
    sw_* west alloc_* notch_vertical cmd_* notch_horizontal dbru_* notch_horizontal
    reg_* south scan_* south test_mode south
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set side none
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [pin_side [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    incr pin_count
    if {$wanted eq "" || $side ne $wanted} { lappend misplaced "$name on $side, wanted [expr {$wanted eq "" ? "unknown" : $wanted}]" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "$pin_count ports[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : " on their edges"}]"

# Notch: every routing and cut layer is obstructed over the notch up to one spacing from its two inner edges, so
# that wires stay out and the pins on those edges can be reached; no obstruction reaches the pins
set notch_x0 [expr {round($notch_x * $dbu)}]
set notch_y0 [expr {round($notch_y * $dbu)}]
set covered {}
set too_near {}
set reserved 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    if {[$obstruction isSystemReserved]} { incr reserved }
    if {[$box xMax] <= $notch_x0 || [$box yMax] <= $notch_y0} continue
    set spacing [$layer getSpacing]
    if {[$box xMin] - $notch_x0 < $spacing || [$box yMin] - $notch_y0 < $spacing} {
        lappend too_near [$layer getName]
    } elseif {[$box xMin] - $notch_x0 <= 2 * $spacing && [$box yMin] - $notch_y0 <= 2 * $spacing &&
              [$box xMax] >= round($die_x1 * $dbu) && [$box yMax] >= round($die_y1 * $dbu)} {
        lappend covered [$layer getName]
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered} { lappend open_layers [$layer getName] }
}
verdict notch [expr {!$reserved && ![llength $too_near] && ![llength $open_layers]}] \
    "[llength $covered] layers obstructed over the notch a spacing back from its edges[expr {$reserved ? ", $reserved reserved obstructions left" : ""}][expr {[llength $too_near] ? ", within a spacing of the edges on [lsort -unique $too_near]" : ""}][expr {[llength $open_layers] ? ", open on [lrange $open_layers 0 4]" : ""}]"

# Layers: signals on Metal1 to Metal5, nothing on TopMetal2
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} { incr top_metal2 }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
set high_pins 0
set signal_levels {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { incr top_metal2 }
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $signal_levels} { incr high_pins }
        }
    }
}
set high_wires 0
set unread_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[catch {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] ni $signal_levels} { incr high_wires }
        }
    }]} { incr unread_wires }
}
verdict layers [expr {$signal_layers eq "Metal1-Metal5" && $top_metal2 == 0 && $high_pins == 0 && $high_wires == 0 &&
        $unread_wires == 0}] \
    "signal layers $signal_layers, $top_metal2 shapes on TopMetal2, $high_pins signal pins and $high_wires signal wire segments above Metal5, $unread_wires wires unread"

# Scan chains: trace each from scan_in through the scan data pins to the gated scan_out
proc driver_root {iterm} {
    # Follow a clock pin back through buffers, inverters and gates to the test mux at its root
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        dict for {domain root} $::clock_roots {
            if {[$inst getName] eq $root} { return $domain }
        }
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $cell -> kind]} {
            set net [[$inst findITerm [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]] getNet]
        } else {
            return "other"
        }
    }
    return none
}
proc scan_loads {net} {
    # Scan data pins and scan output gates that a net reaches, through buffers and inverters. Timing repair
    # splits a chain's nets with inverter pairs, so each load carries the count of inverters before it.
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] current inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($cell eq $::scan_output_gate && [string match scan_out_gate_* [$inst getName]])} {
                lappend found [list $iterm $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $inverted] }
            } elseif {[regexp {^sg13g2_inv_} $cell]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {!$inverted}]] }
            }
        }
    }
    return $found
}
set chain_faults {}
set chained [dict create]
set chain_count 0
set chain_lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set net [$bterm getNet]
    set domain ""
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $index has [llength $loads] scan loads after [expr {$last eq "" ? "its input" : $last}]"
            break
        }
        lassign [lindex $loads 0] iterm inverted
        set inst [$iterm getInst]
        if {$inverted} {
            lappend chain_faults "chain $index is inverted after [expr {$last eq "" ? "its input" : $last}]"
        }
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            # The chain ends on the scan output gate, which test_mode must open
            set out_net [[$inst findITerm X] getNet]
            # Follow the gate's output through its port buffers to the port
            set hops 0
            while {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0 && $hops < 4} {
                set next_net "NULL"
                foreach load [$out_net getITerms] {
                    set load_inst [$load getInst]
                    if {[$load isInputSignal] && [string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
                        set next_net [[$load_inst findITerm X] getNet]
                    }
                }
                set out_net $next_net
                incr hops
            }
            set port [expr {$out_net eq "NULL" ? "" : [lindex [lmap b [$out_net getBTerms] { $b getName }] 0]}]
            # Trace the gate's enable back through the buffers and inverter pairs that repair adds on a wide
            # input net, and require an even count of inverters
            set enable [[$inst findITerm B] getNet]
            set hops 0
            set enable_inverted 0
            while {$enable ne "NULL" && [llength [$enable getBTerms]] == 0 && $hops < 16} {
                set driver [$enable getFirstOutput]
                set driver_cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
                if {![regexp {^sg13g2_(buf|inv)_} $driver_cell]} {
                    set enable "NULL"
                    break
                }
                if {[string match sg13g2_inv_* $driver_cell]} { set enable_inverted [expr {!$enable_inverted}] }
                set enable [[[$driver getInst] findITerm A] getNet]
                incr hops
            }
            if {$port ne "scan_out\[$index\]" || $enable eq "NULL" || $enable_inverted ||
                [lsearch [lmap b [$enable getBTerms] { $b getName }] test_mode] < 0} {
                lappend chain_faults "chain $index ends on [$inst getName] to '$port'"
            }
            if {[string match *sync_first* $last]} { lappend chain_faults "chain $index ends on $last" }
            set ended 1
            break
        }
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            lappend chain_faults "$name is in two chains"
            break
        }
        dict set chained $name $index
        set flop_domain [driver_root [$inst findITerm CLK]]
        if {$domain eq ""} { set domain $flop_domain }
        if {$flop_domain ne $domain} { lappend chain_faults "chain $index mixes $domain and $flop_domain at $name" }
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL"} { lappend chain_faults "$name has no scan enable" }
        incr length
        set last $name
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index breaks at $name"
            break
        }
    }
    if {$ended} {
        incr chain_count
        lappend chain_lengths "$index:$domain:$length"
    }
}
set unscanned {}
set excluded_scanned {}
foreach inst $cells {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^sg13g2_s?df} $cell]} {
        set excluded [expr {[string match *sync_first* $name] || [string match *sync_last* $name] ||
            [string match u_clock_mux.* $name]}]
        set scanned [dict exists $chained $name]
        if {$excluded && ($scanned || $cell eq $scan_cell)} { lappend excluded_scanned $name }
        if {!$excluded && !$scanned} { lappend unscanned $name }
    }
}
verdict chains [expr {$chain_count == $scan_chain_count && [llength $chain_faults] == 0 &&
        [llength $unscanned] == 0 && [llength $excluded_scanned] == 0}] \
    "$chain_count of $scan_chain_count chains, [dict size $chained] flip-flops ($chain_lengths), [llength $unscanned] unscanned, [llength $excluded_scanned] synchronizer or mux flip-flops scanned [lrange [concat $chain_faults $unscanned $excluded_scanned] 0 3]"

puts [expr {$failures ? "check: FAIL, $failures items" : "check: PASS"}]
exit [expr {$failures > 0}]
