# Final database and hand-off views

source flow/settings.tcl

# Extract the routed wires as sign-off does (flow/extract.tcl), and read every mode at both corners on them:
# maximum RC at the slow corner, minimum RC at the fast one, and the nominal wires for the clock phases
set final_dir $flow_dir/final
set work_dir $flow_dir/work
file mkdir $final_dir $work_dir
set route_nominal [extract_routed $flow_dir/5_route.def $work_dir/route_nominal.spef]
load_modes $flow_dir/5_route.odb [corner_spefs $route_nominal $work_dir/route]
read_spef -name nominal $route_nominal
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# List every driver over its capacitance limit, which the slow corner's maximum RC binds
proc capacitance_violators {} {
    with_output_to_variable report { report_check_types -max_capacitance -violators -digits 4 }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

# Give each such driver the next larger cell of its kind
proc larger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} { return "" }
    set db [ord::get_db]
    foreach next [list [expr {$size * 2}] [expr {$size + 1}] [expr {$size * 4}]] {
        set candidate [$db findMaster $stem$next]
        if {$candidate ne "NULL" && [lsearch -glob $::dont_use_cells [$candidate getName]] < 0} {
            return $candidate
        }
    }
    return ""
}

set violators [capacitance_violators]
puts "final: [llength $violators] drivers over their capacitance limit at maximum RC"

# Core clock phase at the sinks, on the wires just extracted and before any cell changes. The XGS half period
# leaves 15 ps above the 3.2 ns that each high and low phase must keep, and on the routed wires some sinks read down
# to 3.191 ns at the slow corner (run r28): the tree's inverters pass each stage's rise-fall difference on with its
# sign turned, so a chain adds up the unevenness of its heavier stages. For each sink under the target, try the
# other sizes of the inverters on its way to the root, nearest first; keep a size only where it raises the shortest
# phase of every sink under that cell's input net, in both corners, moves none of their earliest or latest arrivals
# by more than the allowed shift and raises no slew over its limit. The routed clock report judges the result.
set phase_target [expr {$clock_phase_limit + 0.006}]
set phase_depth 16
set phase_shift_limit 0.02
set phase_scope_limit 3000
set phase_passes 2
set phase_scenes {phase_slow phase_fast}
set phase_clock clk_xgs
set_mode xgs
define_scene phase_slow -mode xgs -liberty $corner_libs(slow) -spef nominal
define_scene phase_fast -mode xgs -liberty $corner_libs(fast) -spef nominal
set phase_half_period [expr {[get_property [get_clocks $phase_clock] period] / 2}]
set_mode [lindex $timing_modes end]

# The tree below the core clock root: each cell's input net, and the sinks under each net
proc phase_tree {root_net} {
    global phase_parent phase_children phase_net_sinks phase_cell_out
    set sinks {}
    set order {}
    set pending [list $root_net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend order $net
        set phase_children([$net getName]) {}
        set phase_net_sinks([$net getName]) {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set phase_parent([$inst getName]) $net
                        set phase_cell_out([$inst getName]) [$output getNet]
                        lappend phase_children([$net getName]) $inst
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend sinks $name
                lappend phase_net_sinks([$net getName]) $name
            }
        }
    }
    foreach net [lreverse $order] {
        foreach inst $phase_children([$net getName]) {
            lappend phase_net_sinks([$net getName]) {*}$phase_net_sinks([$phase_cell_out([$inst getName]) getName])
        }
    }
    return $sinks
}

# Shortest phase and late rising arrival at a pin in one scene, from its late rising and falling arrivals
proc sink_phase {name scene} {
    global phase_clock phase_half_period
    with_output_to_variable text { report_arrival -scene $scene -digits 5 [get_pins $name] }
    if {![regexp "\\($phase_clock \\^\\)\\s+r\\s+\[-0-9.\]+:(\[-0-9.\]+)" $text -> rise] ||
        ![regexp "\\($phase_clock v\\)\\s+r\\s+\\S+\\s+f\\s+\[-0-9.\]+:(\[-0-9.\]+)" $text -> fall]} {
        puts "final: no $phase_clock arrivals at $name in $scene: $text"
        exit 1
    }
    set period [expr {2 * $phase_half_period}]
    set high [expr {fmod($fall - $rise + 4 * $period, $period)}]
    return [list [expr {min($high, $period - $high)}] $rise]
}

proc worst_phase {names} {
    set worst 1e9
    set where ""
    foreach name $names {
        foreach scene $::phase_scenes {
            set phase [lindex [sink_phase $name $scene] 0]
            if {$phase < $worst} {
                set worst $phase
                set where "$name $scene"
            }
        }
    }
    return [list $worst $where]
}

# Earliest and latest rising arrival in each scene
proc arrival_spread {names} {
    set result {}
    foreach scene $::phase_scenes {
        set times [lmap name $names { lindex [sink_phase $name $scene] 1 }]
        lappend result [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
    return $result
}

proc pin_slew {pin} {
    expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}
}

proc balance_phases {sinks} {
    global phase_parent phase_net_sinks phase_target phase_depth phase_shift_limit phase_scope_limit clock_phase_sizes
    global clock_max_slew
    set block [ord::get_db_block]
    set changed [dict create]
    set tried [dict create]
    foreach name $sinks {
        if {[lindex [worst_phase [list $name]] 0] >= $phase_target} continue
        set net [[$block findITerm $name] getNet]
        set path {}
        while {[llength $path] < $phase_depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![info exists phase_parent([$driver getName])]} break
            lappend path $driver
            set net $phase_parent([$driver getName])
        }
        foreach cell $path {
            if {[lindex [worst_phase [list $name]] 0] >= $phase_target} break
            set cell_name [$cell getName]
            if {[dict exists $tried $cell_name]} continue
            dict set tried $cell_name 1
            set original [[$cell getMaster] getName]
            if {$original ni $clock_phase_sizes} continue
            set scope $phase_net_sinks([$phase_parent($cell_name) getName])
            if {[llength $scope] > $phase_scope_limit} continue
            set before [lindex [worst_phase $scope] 0]
            set spread_before [arrival_spread $scope]
            set slew_limit [expr {max($clock_max_slew, [pin_slew $cell_name/A], [pin_slew $cell_name/Y])}]
            set best $original
            set best_phase $before
            foreach size $clock_phase_sizes {
                if {$size eq $original} continue
                replace_cell $cell_name $size
                set phase [lindex [worst_phase $scope] 0]
                set allowed [expr {$phase > $best_phase + 0.0005 && [pin_slew $cell_name/A] <= $slew_limit &&
                                   [pin_slew $cell_name/Y] <= $slew_limit}]
                foreach now [arrival_spread $scope] then $spread_before {
                    if {abs($now - $then) > $phase_shift_limit} { set allowed 0 }
                }
                if {$allowed} {
                    set best $size
                    set best_phase $phase
                }
            }
            replace_cell $cell_name $best
            if {$best ne $original} {
                dict set changed $cell_name $best
                puts [format "final: clock phase, %s %s to %s, shortest phase of its %d sinks %.4f to %.4f ns" \
                    $cell_name $original $best [llength $scope] $before $best_phase]
            }
        }
    }
    return $changed
}

set phase_root [[[$block findInst [dict get $clock_roots core]] findITerm Y] getNet]
set phase_sinks [phase_tree $phase_root]
set phase_before [worst_phase $phase_sinks]
set spread_before [arrival_spread $phase_sinks]
set phase_cells [dict create]
for {set pass 1} {$pass <= $phase_passes} {incr pass} {
    set short [lmap name $phase_sinks { expr {[lindex [worst_phase [list $name]] 0] < $phase_target ? $name : [continue]} }]
    puts "final: clock phase pass $pass, [llength $short] of [llength $phase_sinks] sinks under $phase_target ns"
    if {![llength $short]} break
    set phase_cells [dict merge $phase_cells [balance_phases $short]]
}
set phase_after [worst_phase $phase_sinks]
puts [format "final: clock phase, %d inverters resized, shortest phase at the sinks %.4f to %.4f ns (%s)" \
    [dict size $phase_cells] [lindex $phase_before 0] [lindex $phase_after 0] [lindex $phase_after 1]]
puts "final: clock phase, earliest and latest arrivals (slow, fast) $spread_before to [arrival_spread $phase_sinks]"
set resized [lmap name [dict keys $phase_cells] { $block findInst $name }]

remove_fillers
global_route -start_incremental

# In shift mode scan_clk drives every tree, and the register port's tree is much shorter than the core's, so its
# port flip-flops fall far from the mean scan_clk arrival. Delay its root by a chain of buffers after the test mux,
# up to the target at the slow corner; functional budgets count from the mean arrival and follow.
set port_tree_mux u_reg_test_mux.u_out
set port_tree_delay 1.2
set port_tree_buffer sg13g2_buf_2
set mux_output ""
foreach iterm [[$block findInst $port_tree_mux] getITerms] {
    if {[$iterm isOutputSignal]} { set mux_output $iterm }
}
set root_pin ""
foreach iterm [[$mux_output getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
set mux_location [[$block findInst $port_tree_mux] getLocation]
proc root_arrival {pin} { expr {max([get_property [get_pins $pin] arrival_max_rise], [get_property [get_pins $pin] arrival_max_fall])} }
estimate_parasitics -placement
set start_arrival [root_arrival $root_pin]
set delayed {}
while {[root_arrival $root_pin] - $start_arrival < $port_tree_delay && [llength $delayed] < 40} {
    set buffer [insert_buffer -buffer_cell $port_tree_buffer -load_pins [list $root_pin] \
        -location [list [expr {[lindex $mux_location 0] / 1000.0}] [expr {[lindex $mux_location 1] / 1000.0}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay]
    lappend delayed [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
}
puts [format "final: %d %s ahead of %s, root arrival %.3f to %.3f ns" [llength $delayed] $port_tree_buffer $root_pin \
    $start_arrival [root_arrival $root_pin]]
set resized [concat $resized $delayed]

if {[llength $violators] || [llength $resized]} {

    foreach pin_name $violators {
        set instance_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $instance_name]
        if {$inst eq "NULL"} {
            puts "final: no instance for $pin_name"
            exit 1
        }
        set master [larger_master [$inst getMaster]]
        if {$master eq ""} {
            puts "final: no larger cell for [$inst getName] ([[$inst getMaster] getName])"
            exit 1
        }
        puts "final: $pin_name [[$inst getMaster] getName] to [$master getName]"
        replace_cell [$inst getName] [$master getName]
        lappend resized $inst
    }

    # One clock drives every tree in shift mode, so the later register port clock now captures data from core
    # flip-flops later. Repair hold on estimated wires and take its buffers into the change.
    set existing [dict create]
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $routed_hold_margin
    set hold_buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} { lappend hold_buffers $inst }
    }
    puts "final: [llength $hold_buffers] hold buffers after delaying the register port clock"
    set resized [concat $resized $hold_buffers]

    # Legalize the resized cells alone, and route every net that touches them again
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -output_drc $report_dir/final_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement

    # Stop on anything that the change left behind; the next stage extracts the new wires and judges the limits
    drt::check_drc -output_file $report_dir/final_drc.rpt
    set report [open $report_dir/final_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    set antennas [check_antennas]
    puts "final: $violations router violations, $antennas antenna violations"
    if {$violations || $antennas} {
        puts "final: FAIL, the change left violations"
        exit 1
    }
}
puts "final: [llength $resized] cells resized or added"

# Write the database and its DEF for the timing ECO, which extracts them
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
puts "final: wrote $flow_dir/6_final.odb and $flow_dir/6_final.def"
