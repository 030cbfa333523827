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
set load_buffer_cell sg13g2_buf_4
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

# Add the driver of every pin over its slew limit at maximum RC. Run r44 found an a22oi_1 whose net the router had
# taken 400 um out of its way round the east arm, with a 2.68 ns slew at its load against the 2.51 ns limit.
proc slew_violator_drivers {} {
    with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        if {$driver_pin ni $drivers} { lappend drivers $driver_pin }
    }
    return $drivers
}
set slew_drivers [slew_violator_drivers]
puts "final: [llength $slew_drivers] drivers of pins over their slew limit at maximum RC"
foreach pin_name $slew_drivers {
    if {$pin_name ni $violators} { lappend violators $pin_name }
}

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

# Late rising and falling arrivals at a pin in one scene, of a pin that rises on the clock's rising edge
proc pin_arrivals {name scene} {
    global phase_clock
    with_output_to_variable text { report_arrival -scene $scene -digits 5 [get_pins $name] }
    if {![regexp "\\($phase_clock \\^\\)\\s+r\\s+\[-0-9.\]+:(\[-0-9.\]+)" $text -> rise] ||
        ![regexp "\\($phase_clock v\\)\\s+r\\s+\\S+\\s+f\\s+\[-0-9.\]+:(\[-0-9.\]+)" $text -> fall]} {
        puts "final: no $phase_clock arrivals at $name in $scene: $text"
        exit 1
    }
    return [list $rise $fall]
}

# High phase at a pin in one scene, from its late rising and falling arrivals
proc high_phase {name scene} {
    global phase_half_period
    lassign [pin_arrivals $name $scene] rise fall
    set period [expr {2 * $phase_half_period}]
    return [expr {fmod($fall - $rise + 4 * $period, $period)}]
}

# Shortest phase and late rising arrival at a pin in one scene
proc sink_phase {name scene} {
    global phase_half_period
    lassign [pin_arrivals $name $scene] rise fall
    set period [expr {2 * $phase_half_period}]
    set high [expr {fmod($fall - $rise + 4 * $period, $period)}]
    return [list [expr {min($high, 2 * $phase_half_period - $high)}] $rise]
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

# The core clock's phases at the PON clock mux output and at the test mux output, which the routed clock report
# judges as it judges the sinks. The XGS clock reaches the mux through its port's own small tree, whose inverters,
# with the port's driving cell, set the high phase that the mux passes on: 3.1992 ns at the mux output at the slow
# corner on the routed layout of run r35, against 3.2. Try every combination of sizes of those inverters. Among the
# combinations that give both outputs the target in both corners, keep the one that moves the core root's high phase
# least, since every sink moves with it (the sinks are balanced next); without one, keep the combination with the
# longest shortest phase. Slews stay within the tree's limit.
set mux_phase_pins [list u_clock_mux.u_out/Y [dict get $clock_roots core]/Y]
set mux_input_pin u_clock_mux.u_xgs_gate/A
set mux_phase_target [expr {$clock_phase_limit + 0.004}]

# The buffers and inverters between a pin and the port that drives its tree, nearest first
proc port_tree_path {pin_name} {
    set net [[[ord::get_db_block] findITerm $pin_name] getNet]
    set path {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        lappend path $inst
        set net [[$inst findITerm A] getNet]
    }
    return $path
}

# Shortest phase over the mux outputs in both scenes, and the core root's high phase in each scene
proc mux_reading {} {
    set root [lindex $::mux_phase_pins end]
    list [lindex [worst_phase $::mux_phase_pins] 0] [lmap scene $::phase_scenes { high_phase $root $scene }]
}

set mux_cells {}
foreach inst [port_tree_path $mux_input_pin] {
    if {[[$inst getMaster] getName] in $clock_phase_sizes} { lappend mux_cells $inst }
}
if {![llength $mux_cells]} {
    puts "final: no inverter of $clock_phase_sizes between the XGS clock port and $mux_input_pin"
    exit 1
}
set mux_original [lmap inst $mux_cells { [$inst getMaster] getName }]
lassign [mux_reading] mux_before root_before
set mux_slew_limit $clock_max_slew
foreach inst $mux_cells {
    set mux_slew_limit [expr {max($mux_slew_limit, [pin_slew [$inst getName]/A], [pin_slew [$inst getName]/Y])}]
}
set combos {{}}
foreach inst $mux_cells {
    set longer {}
    foreach combo $combos {
        foreach size $clock_phase_sizes { lappend longer [concat $combo [list $size]] }
    }
    set combos $longer
}
set mux_best $mux_original
set mux_best_key [list [expr {$mux_before >= $mux_phase_target}] [expr {$mux_before >= $mux_phase_target ? 0.0 : $mux_before}]]
set mux_best_phase $mux_before
foreach combo $combos {
    foreach inst $mux_cells size $combo { replace_cell [$inst getName] $size }
    lassign [mux_reading] phase root_highs
    set slews_met 1
    foreach inst $mux_cells {
        if {[pin_slew [$inst getName]/A] > $mux_slew_limit || [pin_slew [$inst getName]/Y] > $mux_slew_limit} { set slews_met 0 }
    }
    if {!$slews_met} continue
    set shift 0.0
    foreach now $root_highs then $root_before { set shift [expr {max($shift, abs($now - $then))}] }
    set key [list [expr {$phase >= $mux_phase_target}] [expr {$phase >= $mux_phase_target ? -$shift : $phase}]]
    if {[lindex $key 0] > [lindex $mux_best_key 0] ||
        ([lindex $key 0] == [lindex $mux_best_key 0] && [lindex $key 1] > [lindex $mux_best_key 1] + 0.0002)} {
        set mux_best $combo
        set mux_best_key $key
        set mux_best_phase $phase
    }
}
set mux_changed [dict create]
foreach inst $mux_cells size $mux_best original $mux_original {
    replace_cell [$inst getName] $size
    if {$size ne $original} { dict set mux_changed [$inst getName] $size }
}
lassign [mux_reading] mux_after root_after
puts [format "final: mux phase, %s from %s to %s, shortest phase at %s %.4f to %.4f ns, core root high phase %s to %s ns" \
    [join [lmap inst $mux_cells { $inst getName }] ", "] [join $mux_original ", "] [join $mux_best ", "] \
    [join $mux_phase_pins ", "] $mux_before $mux_after \
    [join [lmap value $root_before { format %.4f $value }] /] [join [lmap value $root_after { format %.4f $value }] /]]

set phase_root [[[$block findInst [dict get $clock_roots core]] findITerm Y] getNet]
set phase_sinks [phase_tree $phase_root]
# Core insertion. The routed clock report holds the latest sink at 3.0 ns at the slow corner, in gpon mode as well,
# whose path through the mux is about 20 ps longer. On the routed layout of run r57 a group of about 400 registers in
# the east arm came 0.25 ns after the bulk of the sinks, the latest at 3.014 ns (xgs) and 3.034 ns (gpon). Take the
# inverters above the sinks later than the target, those above the most such sinks first, and give each the next
# larger size where the latest arrival under its input net falls, no sink there moves earlier than the tree's
# earliest, and the shortest phase there stays at the target (or where it stood) with slews within their limit.
set insertion_target [expr {$clock_insertion_limit - 0.05}]
set insertion_tries 60
proc slow_arrival {name} { lindex [sink_phase $name phase_slow] 1 }
proc latest_of {names} { tcl::mathfunc::max {*}[lmap name $names { slow_arrival $name }] }
set insertion_before [latest_of $phase_sinks]
set earliest_sink [lindex [arrival_spread $phase_sinks] 0]
set insertion_cells [dict create]
set late [lmap name $phase_sinks { expr {[slow_arrival $name] > $insertion_target ? $name : [continue]} }]
set tried_cells [dict create]
for {set try 0} {$try < $insertion_tries && [llength $late]} {incr try} {
    set above [dict create]
    foreach name $late {
        set net [[$block findITerm $name] getNet]
        for {set depth 0} {$depth < $phase_depth} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![info exists phase_parent([$cell getName])]} break
            if {[[$cell getMaster] getName] in $clock_phase_sizes && ![dict exists $tried_cells [$cell getName]]} {
                dict incr above [$cell getName]
            }
            set net $phase_parent([$cell getName])
        }
    }
    if {![dict size $above]} break
    set cell_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $above] 0]
    dict set tried_cells $cell_name 1
    set original [[[$block findInst $cell_name] getMaster] getName]
    set larger [lindex $clock_phase_sizes [expr {[lsearch $clock_phase_sizes $original] + 1}]]
    if {$larger eq ""} continue
    set scope $phase_net_sinks([$phase_parent($cell_name) getName])
    if {[llength $scope] > $phase_scope_limit} continue
    set latest_before [latest_of $scope]
    set phase_before [lindex [worst_phase $scope] 0]
    set slew_limit [expr {max($clock_max_slew, [pin_slew $cell_name/A], [pin_slew $cell_name/Y])}]
    replace_cell $cell_name $larger
    set latest_after [latest_of $scope]
    set phase_now [lindex [worst_phase $scope] 0]
    set kept [expr {$latest_after < $latest_before - 0.001 && $phase_now >= min($phase_target, $phase_before)
                    && [lindex [arrival_spread $scope] 0] >= $earliest_sink
                    && [pin_slew $cell_name/A] <= $slew_limit && [pin_slew $cell_name/Y] <= $slew_limit}]
    if {!$kept} {
        replace_cell $cell_name $original
        continue
    }
    dict set insertion_cells $cell_name $larger
    puts [format "final: insertion, %s %s to %s, latest of its %d sinks %.4f to %.4f ns, shortest phase %.4f ns" \
        $cell_name $original $larger [llength $scope] $latest_before $latest_after $phase_now]
    set late [lmap name $late { expr {[slow_arrival $name] > $insertion_target ? $name : [continue]} }]
}
puts [format "final: insertion, %d inverters resized, latest sink %.4f to %.4f ns at the slow corner (target %.3f), %d sinks later than the target" \
    [dict size $insertion_cells] $insertion_before [latest_of $phase_sinks] $insertion_target [llength $late]]

# Balance pairs above the latest sinks. The tree stage balances its groups on estimated wires with pairs of
# inverters of about 0.084 ns each; on the routed wires of run r57 the east group that carries three such pairs came
# about 0.25 ns after the bulk of the sinks, over the insertion limit, which resizing could not recover. While sinks
# stay later than the insertion target, take the last balance pair above the most of them and hang its loads on the
# pair's input, where the latest arrival below falls, no sink there moves earlier than the tree's earliest, the
# shortest phase there stays above the limit and the driver's slew within its own (the driver gets the next larger
# size if it needs one). The phase passes below then restore the phase target. The pair's inverters are removed and
# the changed net is routed again.
proc sinks_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}
set bypassed 0
set insertion_nets {}
for {set try 0} {$try < 4} {incr try} {
    set late [lmap name $phase_sinks { expr {[slow_arrival $name] > $insertion_target ? $name : [continue]} }]
    if {![llength $late]} break
    set above [dict create]
    foreach name $late {
        set net [[$block findITerm $name] getNet]
        for {set depth 0} {$depth < $phase_depth} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[$cell findITerm A] eq "NULL"} break
            set input [[$cell findITerm A] getNet]
            if {$input eq "NULL"} break
            set feeder [$input getFirstOutput]
            if {[string match *_balance_* [$cell getName]] && $feeder ne "NULL" &&
                [string match *_balance_* [[$feeder getInst] getName]] && [llength [$input getITerms]] == 2} {
                dict incr above [$cell getName]
                break
            }
            set net $input
        }
    }
    if {![dict size $above]} break
    set last [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $above] 0]]
    set first [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    set pair_output [[$last findITerm Y] getNet]
    set pair_middle [[$last findITerm A] getNet]
    set pair_input [[$first findITerm A] getNet]
    set input_driver [[$pair_input getFirstOutput] getInst]
    set scope [lmap iterm [$pair_output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set judged [sinks_below $pair_output]
    set latest_before [latest_of $judged]
    set phase_before [lindex [worst_phase $judged] 0]
    set driver_master [[$input_driver getMaster] getName]
    foreach iterm $scope {
        $iterm disconnect
        $iterm connect $pair_input
    }
    [$first findITerm A] disconnect
    set driver_size $driver_master
    while {[pin_slew [$input_driver getName]/Y] > $clock_max_slew && $driver_size in $clock_phase_sizes} {
        set larger [lindex $clock_phase_sizes [expr {[lsearch $clock_phase_sizes $driver_size] + 1}]]
        if {$larger eq ""} break
        set driver_size $larger
        replace_cell [$input_driver getName] $driver_size
    }
    set latest_after [latest_of $judged]
    set phase_now [lindex [worst_phase $judged] 0]
    set kept [expr {$latest_after < $latest_before - 0.01 && $phase_now >= $clock_phase_limit
                    && [tcl::mathfunc::min {*}[lmap name $judged { slow_arrival $name }]] >= $earliest_sink
                    && [pin_slew [$input_driver getName]/Y] <= $clock_max_slew}]
    if {!$kept} {
        [$first findITerm A] connect $pair_input
        foreach iterm $scope {
            $iterm disconnect
            $iterm connect $pair_output
        }
        replace_cell [$input_driver getName] $driver_master
        puts [format "final: insertion, balance pair %s and %s kept, latest of %d sinks %.4f ns, %.4f ns without it, shortest phase %.4f ns" \
            [$first getName] [$last getName] [llength $judged] $latest_before $latest_after $phase_now]
        break
    }
    puts [format "final: insertion, balance pair %s and %s taken out, %d loads on %s (%s to %s), latest of %d sinks %.4f to %.4f ns, shortest phase %.4f ns" \
        [$first getName] [$last getName] [llength $scope] [$pair_input getName] $driver_master $driver_size \
        [llength $judged] $latest_before $latest_after $phase_now]
    dict unset insertion_cells [$first getName]
    dict unset insertion_cells [$last getName]
    foreach cell [list $first $last] {
        foreach iterm [$cell getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $cell
    }
    foreach net [list $pair_middle $pair_output] { odb::dbNet_destroy $net }
    if {$driver_size ne $driver_master} { dict set insertion_cells [$input_driver getName] $driver_size }
    lappend insertion_nets $pair_input
    incr bypassed
}
set late [lmap name $phase_sinks { expr {[slow_arrival $name] > $insertion_target ? $name : [continue]} }]
puts [format "final: insertion, %d balance pairs taken out, latest sink %.4f ns at the slow corner, %d sinks later than %.3f ns" \
    $bypassed [latest_of $phase_sinks] [llength $late] $insertion_target]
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
set phase_cells [dict merge $insertion_cells $phase_cells]

set resized [lmap name [dict keys [dict merge $mux_changed $phase_cells]] { $block findInst $name }]

# SRAM clock pins against their capture registers. The routed clock report holds each SRAM's clock between 0 and
# 0.3 ns ahead of the mean clock of the registers that capture its outputs (the plan clocks SRAMs up to 0.3 ns early
# for their read paths). The tree stage places each pin by estimated wires; on the routed wires of run r35 the four
# next-pointer SRAMs came 0.02 to 0.06 ns after their capture registers at the fast corner, because they hung on
# subtrees that run later at that corner than those that clock most of their capture registers. For a pin outside
# the band in either corner, take among the clock nets of the same polarity, behind no clock gate, with room under
# the fanout limit and a driver within reach of the pin, whose lead lies inside a narrower window in both corners,
# the one that leaves the SRAM's inputs the most setup slack. A first guess of the lead (the driver's output arrival
# plus the pin's present wire delay, scaled by distance) picks the nets to try; each is then timed with the pin on
# it. The inputs pay for every picosecond of lead, and more where the new net shares less of the tree with the
# registers that launch them: a first version that aimed at a lead alone moved two pins to other branches and lost
# 0.14 ns of reconvergence credit on their address paths, and a second, which judged leads by the guess alone, left
# one SRAM 0.017 ns late at the slow corner behind a long new wire. The pin's own high and low phases must keep the
# same target as the registers' (on an earlier RTL a moved next-pointer SRAM read 3.197 ns high on the routed wires).
set macro_lead_band [list 0.02 [expr {$macro_clock_early_limit - 0.02}]]
set macro_lead_window {0.04 0.25}
set macro_move_reach 400.0

# Every net of the core tree with its polarity (0 where it rises with the clock) and whether a clock gate lies above
proc clock_tree_nets {root_net} {
    set nets [dict create]
    set pending [list [list $root_net 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity gated
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net $parity $gated]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} continue
            set next_parity [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
            set next_gated [expr {$gated || [string match *lgcp* $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next_parity $next_gated]
                }
            }
        }
    }
    return $nets
}

# Clock pins of the registers that an SRAM's outputs reach directly or through buffers
proc capture_clock_pins {macro} {
    set pins {}
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set loads [[$output getNet] getITerms]
        while {[llength $loads]} {
            set load [lindex $loads 0]
            set loads [lrange $loads 1 end]
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend loads {*}[[[$inst findITerm X] getNet] getITerms]
            }
        }
    }
    return $pins
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc in_window {leads window} {
    foreach lead $leads {
        if {$lead < [lindex $window 0] || $lead > [lindex $window 1]} { return 0 }
    }
    return 1
}

# Worst setup slack over an SRAM's inputs, in every loaded mode and corner
proc macro_input_slack {macro} {
    set worst 1e9
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set slack [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Manhattan distance in um from a cell's centre to a point
proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}
}

set tree_nets [clock_tree_nets $phase_root]
set tree_sinks [dict create]
foreach name $phase_sinks { dict set tree_sinks $name 1 }
set macro_moves {}
set added_loads [dict create]
dict for {net_name entry} $tree_nets {
    lassign $entry net parity gated
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
        set macro [$iterm getInst]
        set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
        set captures [lmap pin [capture_clock_pins $macro] { expr {[dict exists $tree_sinks $pin] ? $pin : [continue]} }]
        if {![llength $captures] || $parity || $gated} continue
        set means {}
        set leads {}
        set wires {}
        set driver [[$net getFirstOutput] getInst]
        foreach scene $phase_scenes {
            set mean [expr {[tcl::mathop::+ {*}[lmap pin $captures { lindex [sink_phase $pin $scene] 1 }]] / [llength $captures]}]
            set arrival [lindex [sink_phase $pin_name $scene] 1]
            lappend means $mean
            lappend leads [expr {$mean - $arrival}]
            lappend wires [expr {$arrival - [lindex [sink_phase [$driver getName]/Y $scene] 1]}]
        }
        if {[in_window $leads $macro_lead_band]} continue
        lassign [pin_location $iterm] pin_x pin_y
        set present [expr {max(1.0, [distance $driver $pin_x $pin_y])}]
        set best ""
        set present_slack [macro_input_slack $macro]
        set best_slack -1e9
        set best_leads {}
        dict for {candidate_name candidate_entry} $tree_nets {
            lassign $candidate_entry candidate candidate_parity candidate_gated
            if {$candidate_parity || $candidate_gated || $candidate eq $net} continue
            set added [expr {[dict exists $added_loads $candidate_name] ? [dict get $added_loads $candidate_name] : 0}]
            if {[llength [$candidate getITerms]] + $added >= $clock_fanout_limit} continue
            set output [$candidate getFirstOutput]
            if {$output eq "NULL"} continue
            set candidate_driver [$output getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$candidate_driver getMaster] getName]]} continue
            set reach [distance $candidate_driver $pin_x $pin_y]
            if {$reach > $macro_move_reach} continue
            set predicted {}
            foreach scene $phase_scenes mean $means wire $wires {
                set arrival [expr {[lindex [sink_phase [$candidate_driver getName]/Y $scene] 1] + $wire * max(1.0, $reach / $present)}]
                lappend predicted [expr {$mean - $arrival}]
            }
            if {![in_window $predicted [list [lindex $macro_lead_window 0] [expr {[lindex $macro_lead_window 1] + 0.15}]]]} continue
            # Time the pin on the candidate, its new wire estimated from placement: its lead over the capture
            # registers in both corners, and the SRAM's inputs in every mode and corner. A net far up another branch
            # of the tree shares less of the launching registers' clock path, which the derated timing charges as
            # lost reconvergence credit.
            $iterm disconnect
            $iterm connect $candidate
            set measured {}
            foreach scene $phase_scenes {
                set mean [expr {[tcl::mathop::+ {*}[lmap pin $captures { lindex [sink_phase $pin $scene] 1 }]] / [llength $captures]}]
                lappend measured [expr {$mean - [lindex [sink_phase $pin_name $scene] 1]}]
            }
            set slack [macro_input_slack $macro]
            set phase [lindex [worst_phase [list $pin_name]] 0]
            $iterm disconnect
            $iterm connect $net
            if {![in_window $measured $macro_lead_window] || $phase < $phase_target} continue
            set predicted $measured
            if {$slack > $best_slack} {
                set best $candidate
                set best_slack $slack
                set best_leads $predicted
            }
        }
        set shown [join [lmap lead $leads { format %.3f $lead }] /]
        if {$best eq ""} {
            puts "final: SRAM clock, $pin_name leads its [llength $captures] capture registers by $shown ns (slow/fast), no net within reach gives [join $macro_lead_window { to }] ns"
            continue
        }
        lappend macro_moves [list $iterm $net $best]
        dict incr added_loads [$best getName]
        puts [format "final: SRAM clock, %s leads its %d capture registers by %s ns (slow/fast); moved from %s to %s, lead there on estimated wires %s ns, worst input slack %.3f to %.3f ns" \
            $pin_name [llength $captures] $shown [$net getName] [$best getName] [join [lmap lead $best_leads { format %.3f $lead }] /] \
            $present_slack $best_slack]
    }
}

remove_fillers
global_route -start_incremental

# Move the SRAM clock pins chosen above; both nets are routed again with the change
set reroute_nets {}
foreach move $macro_moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
    lappend reroute_nets $from $to
}
lappend reroute_nets {*}$insertion_nets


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

# The placement repair may leave small buffers on scan_clk's long wires to the test muxes, outside the tree that the
# tree builder sizes. Run r44 found a buf_1 there with a 0.74 ns slew, which made the register port's shift clock
# 0.9 ns later than the delay below expects, so that a scan input's hold in shift mode and its service-mode crossing
# limit could no longer both be met. Give each such buffer, nearest the port first, the smallest size of its kind
# whose output slew meets the clock slew target, or the largest.
proc scan_clock_buffers {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}
foreach inst [scan_clock_buffers] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} continue
    set start_slew [pin_slew $name/X]
    if {$start_slew <= $clock_max_slew} continue
    foreach candidate {1 2 4 8 16} {
        if {$candidate <= $size} continue
        replace_cell $name sg13g2_buf_$candidate
        if {[pin_slew $name/X] <= $clock_max_slew} break
    }
    puts [format "final: scan clock buffer %s %s to %s, output slew %.3f to %.3f ns" $name $master \
        [[$inst getMaster] getName] $start_slew [pin_slew $name/X]]
    lappend resized $inst
}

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

if {[llength $violators] || [llength $resized] || [llength $reroute_nets]} {

    foreach pin_name $violators {
        set instance_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $instance_name]
        if {$inst eq "NULL"} {
            puts "final: no instance for $pin_name"
            exit 1
        }
        set master [larger_master [$inst getMaster]]
        if {$master ne ""} {
            puts "final: $pin_name [[$inst getMaster] getName] to [$master getName]"
            replace_cell [$inst getName] [$master getName]
            lappend resized $inst
            continue
        }

        # Drive the loads through a buffer beside a cell that has no larger size
        set loads {}
        set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]" }
        }
        set location [$inst getLocation]
        set buffer [insert_buffer -buffer_cell $load_buffer_cell -load_pins $loads \
            -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
            -buffer_name load_buffer -net_name load_buffer]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        puts "final: $pin_name [[$inst getMaster] getName] has no larger size, [llength $loads] loads behind [$buffer_inst getName] ($load_buffer_cell)"
        lappend resized $buffer_inst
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
    foreach net $reroute_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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
