# Clock tree

source flow/settings.tcl

# Read the placement
load_libraries slow
read_db $flow_dir/2_place.odb
apply_tool_hooks
read_sdc $sdc_file
set_wire_values
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Find the core clock root and the inner corner of the L
set root_inst [$block findInst [dict get $clock_roots core]]
set root_net [[$root_inst findITerm Y] getNet]
set notch_x [[odb::dbDoubleProperty_find $block flow_notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block flow_notch_y] getValue]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set corner_x [expr {$notch_x - $core_inset}]
set corner_y [expr {$notch_y - $core_inset}]
lassign [[$root_inst findITerm Y] getAvgXY] found root_x root_y
set root_x [expr {double($root_x) / $dbu}]
set root_y [expr {double($root_y) / $dbu}]

# Region centres, each about the same Manhattan distance from the inner corner
set centres [dict create \
    north [list [expr {($core_x0 + $corner_x) / 2}] [expr {($corner_y + $core_y1) / 2}]] \
    south_west [list [expr {($core_x0 + $corner_x) / 2}] [expr {($core_y0 + $corner_y) / 2}]] \
    east [list [expr {($corner_x + $core_x1) / 2}] [expr {($core_y0 + $corner_y) / 2}]]]

proc region_of {x y} {
    global corner_x corner_y
    if {$x >= $corner_x} { return east }
    if {$y >= $corner_y} { return north }
    return south_west
}

# Collect the core sinks, those behind each clock gate with their gate
set gates {}
set sinks [dict create north {} south_west {} east {}]
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set gate_name [$inst getName]
        set loads {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    } else {
        set gate_name ""
        set loads [list $iterm]
    }
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        dict lappend sinks [region_of $x $y] [list $x $y $load $gate_name]
    }
}
dict for {region members} $sinks { puts "cts: $region region has [llength $members] core sinks" }

# Split a group of sinks in two, along the longer side at the median, or at a macro row that crosses
# the middle half of the group. No leaf may span a macro row, because the tree builder then reaches
# the far side around the row's open end and delays the whole leaf by up to 1.5 ns to match.
proc widest_gap {sorted axis} {
    set count [llength $sorted]
    set best_gap 0.0
    set best_index [expr {$count / 2}]
    for {set index [expr {$count / 4}]} {$index < 3 * $count / 4} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $best_gap} {
            set best_gap $gap
            set best_index $index
        }
    }
    list $best_gap $best_index
}

proc split_sinks {sinks levels} {
    global clock_split_gap
    if {$levels == 0} { return [list $sinks] }
    set by_x [lsort -real -index 0 $sinks]
    set by_y [lsort -real -index 1 $sinks]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    lassign [widest_gap $by_x 0] gap_x index_x
    lassign [widest_gap $by_y 1] gap_y index_y
    set half [expr {[llength $sinks] / 2}]
    if {max($gap_x, $gap_y) > $clock_split_gap} {
        if {$gap_y >= $gap_x} {
            set sorted $by_y
            set half $index_y
        } else {
            set sorted $by_x
            set half $index_x
        }
    } elseif {$width >= $height} {
        set sorted $by_x
    } else {
        set sorted $by_y
    }
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
        [split_sinks [lrange $sorted $half end] [expr {$levels - 1}]]
}

# Part a leaf group at every macro row that still crosses it, so that each part gets its own tap
proc split_at_rows {sinks} {
    global clock_split_gap
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $sinks]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            if {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis] > $clock_split_gap} {
                return [concat [split_at_rows [lrange $sorted 0 [expr {$index - 1}]]] \
                    [split_at_rows [lrange $sorted $index end]]]
            }
        }
    }
    list $sinks
}

proc centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $members {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Place the nodes of each region's tree at the centroids of their groups
set groups [dict create]
set nodes [dict create]
dict for {region members} $sinks {
    set leaves [split_sinks $members $clock_tap_levels]
    dict set groups $region [lmap leaf $leaves { split_at_rows $leaf }]
    dict set nodes $region 0 0 [dict get $centres $region]
    for {set level 1} {$level < $clock_tap_levels} {incr level} {
        set width [expr {1 << ($clock_tap_levels - $level)}]
        for {set index 0} {$index < (1 << $level)} {incr index} {
            set covered [concat {*}[lrange $leaves [expr {$index * $width}] [expr {($index + 1) * $width - 1}]]]
            dict set nodes $region $level $index [centroid $covered]
        }
    }
    set index 0
    foreach parts [dict get $groups $region] {
        dict set nodes $region $clock_tap_levels $index [lmap part $parts { centroid $part }]
        incr index
    }
}

# Give every edge of one level the same number of stages, so that all paths have the same depth
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
set longest [dict create]
dict for {region levels} $nodes {
    set span [distance [list $root_x $root_y] [dict get $levels 0 0]]
    if {![dict exists $longest 0] || $span > [dict get $longest 0]} { dict set longest 0 $span }
    for {set level 1} {$level <= $clock_tap_levels} {incr level} {
        dict for {index places} [dict get $levels $level] {
            if {$level < $clock_tap_levels} { set places [list $places] }
            foreach place $places {
                set span [distance [dict get $levels [expr {$level - 1}] [expr {$index / 2}]] $place]
                if {![dict exists $longest $level] || $span > [dict get $longest $level]} { dict set longest $level $span }
            }
        }
    }
}
set stages [dict create]
set depth 0
dict for {level span} $longest {
    dict set stages $level [expr {max(1, int(ceil($span / $clock_repeater_spacing)))}]
    incr depth [dict get $stages $level]
}

# Every own stage inverts, so each path needs an even count for the sinks to see the true clock.
# The two root stages count, and the trunk takes one stage more or less to make the rest even.
if {$depth % 2} {
    set trunk_stages [dict get $stages 0]
    if {[dict get $longest 0] / ($trunk_stages - 1) <= 1.15 * $clock_repeater_spacing} {
        dict set stages 0 [expr {$trunk_stages - 1}]
        incr depth -1
    } else {
        dict set stages 0 [expr {$trunk_stages + 1}]
        incr depth
    }
}
dict for {level span} $longest {
    puts [format "cts: level %d, longest edge %.0f um, %d stages" $level $span [dict get $stages $level]]
}

# Double width and spacing for the trunk and the distribution
create_ndr -name clock_trunk \
    -width {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
    -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}

set repeater_count 0
set trunk_nets {}
set own_cells [dict create]
proc add_repeater {name x y input_net {master_name ""} {trunk 1}} {
    global block clock_repeater repeater_count trunk_nets own_cells
    if {$master_name eq ""} { set master_name $clock_repeater }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    dict set own_cells $name 1
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    # Name the net apart from its driver, since a netlist reader refuses a net and a cell of one name
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    if {$trunk} { lappend trunk_nets $net }
    incr repeater_count
    return $net
}

# Lay an edge as an L, with its stages spread evenly and the last at the far node
proc add_edge {name from to count input_net vertical_first} {
    lassign $from x0 y0
    lassign $to x1 y1
    set horizontal [expr {abs($x1 - $x0)}]
    set vertical [expr {abs($y1 - $y0)}]
    set length [expr {$horizontal + $vertical}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$vertical_first} {
            set step_y [expr {min($along, $vertical)}]
            set step_x [expr {max(0.0, $along - $vertical)}]
        } else {
            set step_x [expr {min($along, $horizontal)}]
            set step_y [expr {max(0.0, $along - $horizontal)}]
        }
        set x [expr {$x0 + ($x1 >= $x0 ? $step_x : -$step_x)}]
        set y [expr {$y0 + ($y1 >= $y0 ? $step_y : -$step_y)}]
        set net [add_repeater ${name}_$index $x $y $net]
    }
    return $net
}

# Load the test mux with one small inverter only, because a NAND2 output under a large load
# falls much more slowly than it rises and shortens the low phase.
# The second root stage drives the three branches. An sg13g2_inv_16 there lengthens the high phase by
# about 20 ps down the trunk, and an sg13g2_inv_8 by about 3 ps.
set net [add_repeater clock_root_1 $root_x $root_y $root_net $clock_root_cell]
set trunk_root [add_repeater clock_root_2 $root_x $root_y $net $clock_trunk_root_cell]

# Build the three branches and the balanced trees below them
set tap_nets [dict create]
set feed_nets [dict create]
set tap_count 0
dict for {region levels} $nodes {
    set level_nets [dict create]
    set vertical_first [expr {$region eq "north"}]
    dict set level_nets 0 0 [add_edge clock_${region} [list $root_x $root_y] [dict get $levels 0 0] \
        [dict get $stages 0] $trunk_root $vertical_first]
    for {set level 1} {$level < $clock_tap_levels} {incr level} {
        dict for {index place} [dict get $levels $level] {
            set parent [expr {$index / 2}]
            dict set level_nets $level $index [add_edge clock_${region}_${level}_${index} \
                [dict get $levels [expr {$level - 1}] $parent] $place [dict get $stages $level] \
                [dict get $level_nets [expr {$level - 1}] $parent] [expr {$level % 2 == 0}]]
        }
    }
    set level $clock_tap_levels
    dict for {index places} [dict get $levels $level] {
        set parent [expr {$index / 2}]
        set taps {}
        foreach place $places {
            set name clock_${region}_${level}_${index}_[llength $taps]
            set net [add_edge $name [dict get $levels [expr {$level - 1}] $parent] $place [dict get $stages $level] \
                [dict get $level_nets [expr {$level - 1}] $parent] [expr {$level % 2 == 0}]]
            if {![llength $taps]} { dict set feed_nets $region $index [[[$net getFirstOutput] getInst] findITerm A] }
            # Delay the taps by a pair of stages, so that the ungated leaves start about level with the
            # gated ones, which pass the gate copy and its two inverters first
            foreach stage {1 2} {
                set net [add_repeater ${name}_delay_$stage {*}$place $net $clock_repeater 0]
            }
            lappend taps $net
        }
        dict set tap_nets $region $index $taps
        incr tap_count [llength $taps]
    }
}
puts "cts: $repeater_count repeaters, $tap_count taps, [expr {$depth + 4}] stages from the test mux to each tap"

# Hang each part on its tap, and its gated registers on copies of their clock gate.
# The copies of a group take their clock from one inverter beside the taps, on the net that feeds the
# group's first tap stage, ahead of the delay pair, so that each gated branch stays small.
# Each copy takes the original's enable and scan enable.
set gate_copies {}
set copies_per_gate [dict create]
dict for {region leaves} $groups {
    set index 0
    foreach parts $leaves {
        set taps [dict get $tap_nets $region $index]
        set gated [lmap sink [concat {*}$parts] { expr {[lindex $sink 3] ne "" ? $sink : [continue]} }]
        if {[llength $gated]} {
            set feed_net [dict get $feed_nets $region $index]
            lassign [centroid $gated] x y
            set gate_clock [add_repeater clock_${region}_gates_$index $x $y [$feed_net getNet] $clock_gate_driver]
        }
        foreach part $parts tap_net $taps {
            set behind_gate [dict create]
            foreach sink $part {
                lassign $sink x y iterm gate_name
                if {$gate_name eq ""} {
                    $iterm disconnect
                    $iterm connect $tap_net
                } else {
                    dict lappend behind_gate $gate_name $sink
                }
            }
            dict for {gate_name members} $behind_gate {
                set original [$block findInst $gate_name]
                dict incr copies_per_gate $gate_name
                set copy_name "${gate_name}_[dict get $copies_per_gate $gate_name]"
                set copy [odb::dbInst_create $block [$original getMaster] $copy_name]
                lassign [centroid $members] x y
                $copy setLocation [to_dbu $x] [to_dbu $y]
                $copy setPlacementStatus PLACED
                foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$original findITerm $pin] getNet] }
                [$copy findITerm CLK] connect $gate_clock
                set gated_net [odb::dbNet_create $block ${copy_name}_net]
                $gated_net setSigType CLOCK
                [$copy findITerm GCLK] connect $gated_net
                # Load the copy with one small inverter, because its weak output rises far more slowly than it
                # falls under a tree. That inverter drives a large one, so its own output rises late as well
                # and gives back most of the high phase that the copy takes.
                set gated_net [add_repeater ${copy_name}_load $x $y $gated_net $clock_gate_load 0]
                set gated_net [add_repeater ${copy_name}_drive $x $y $gated_net $clock_gate_buffer 0]
                foreach sink $members {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $gated_net
                }
                lappend gate_copies $gated_net
            }
        }
        incr index
    }
}

# Remove the original gates, whose registers have all moved to the copies
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    puts "cts: [$gate getName] copied to [dict get $copies_per_gate [$gate getName]] taps"
    odb::dbInst_destroy $gate
    if {[llength [$gated_net getITerms]] == 0} { odb::dbNet_destroy $gated_net }
}

# Remove each tap whose part holds only gated registers, with the stages that feed it alone, because its
# registers moved to gate copies that take their clock ahead of the tap and the stages would drive nothing
proc clock_loads {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc remove_unloaded {net} {
    global trunk_nets own_cells
    while {![llength [clock_loads $net]]} {
        set driver [[$net getFirstOutput] getInst]
        set input [[$driver findITerm A] getNet]
        set trunk_nets [lmap trunk $trunk_nets { expr {$trunk eq $net ? [continue] : $trunk} }]
        dict unset own_cells [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}
set removed_taps 0
dict for {region taps} $tap_nets {
    dict for {index nets} $taps {
        set kept {}
        foreach net $nets {
            if {[llength [clock_loads $net]]} {
                lappend kept $net
            } else {
                remove_unloaded $net
                incr removed_taps
            }
        }
        dict set tap_nets $region $index $kept
    }
}
puts "cts: $removed_taps taps without ungated registers removed"

foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
detailed_placement

# Grow the leaves from the taps and the gate copies, and build the other clocks' trees
set clock_nets {}
dict for {region taps} $tap_nets {
    dict for {index nets} $taps {
        foreach net $nets { lappend clock_nets [$net getName] }
    }
}
foreach net $gate_copies { lappend clock_nets [$net getName] }
foreach root {sw reg} {
    lappend clock_nets [[[[$block findInst [dict get $clock_roots $root]] findITerm Y] getNet] getName]
}
foreach port {clk_xgs clk_gpon scan_clk} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}

# Options of the tree builder that OpenROAD lacks come from the tool set-up.
# The slew aim keeps every stage lightly loaded, because a loaded inverter rises more slowly than it falls.
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis {*}$clock_tool_options -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the duty cycle at the core sinks by sizing the tree builder's inverters, from the taps down.
# A loaded inverter rises more slowly than it falls, so it shortens the high phase where its input
# carries the inverted clock and lengthens it where its input carries the true clock, and a larger
# inverter moves its parent's share the same way as its own. Where every sink below an inverter has too
# long a high phase, or every one too short, the inverter is resized one step in the direction that helps.
proc high_phase {pin_name} {
    global half_period
    set pin [get_pins $pin_name]
    set rise [expr {fmod([get_property $pin arrival_max_rise], 2 * $half_period)}]
    set fall [expr {fmod([get_property $pin arrival_max_fall], 2 * $half_period)}]
    expr {$rise < $fall ? $fall - $rise : 2 * $half_period - ($rise - $fall)}
}

proc collect_below {net} {
    global sinks_below height_of
    set found {}
    set height 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp)} [[$inst getMaster] getName]]} {
            set output_net ""
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set output_net [$output getNet] }
            }
            if {$output_net eq ""} continue
            lappend found {*}[collect_below $output_net]
            set height [expr {max($height, [dict get $height_of [$inst getName]])}]
        } elseif {[string is double -strict [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set driver [[$net getFirstOutput] getInst]
    dict set sinks_below [$driver getName] $found
    dict set height_of [$driver getName] [expr {$height + 1}]
    return $found
}

set half_period [expr {[get_property [get_clocks clk_xgs] period] / 2}]
set sinks_below [dict create]
set height_of [dict create]
collect_below $root_net
set candidates {}
dict for {name pins} $sinks_below {
    set inst [$block findInst $name]
    if {[dict exists $own_cells $name] || ![llength $pins] || [lsearch $clock_phase_sizes [[$inst getMaster] getName]] < 0} continue
    set rise [expr {fmod([get_property [get_pins $name/A] arrival_max_rise], 2 * $half_period)}]
    set fall [expr {fmod([get_property [get_pins $name/A] arrival_max_fall], 2 * $half_period)}]
    lappend candidates [list $name [dict get $height_of $name] [expr {$fall < $rise}]]
}
set candidates [lsort -integer -decreasing -index 1 $candidates]

set core_sinks [dict get $sinks_below [[[$root_net getFirstOutput] getInst] getName]]
for {set pass 1} {$pass <= $clock_phase_passes} {incr pass} {
    set resized 0
    foreach candidate $candidates {
        lassign $candidate name height inverted
        set highs [lmap pin [dict get $sinks_below $name] { high_phase $pin }]
        set shortest [tcl::mathfunc::min {*}$highs]
        set longest [tcl::mathfunc::max {*}$highs]
        set want 0
        if {$shortest < $half_period - $clock_phase_band && $longest < $half_period + $clock_phase_band / 2} { set want 1 }
        if {$longest > $half_period + $clock_phase_band && $shortest > $half_period - $clock_phase_band / 2} { set want -1 }
        if {$want == 0} continue
        set inst [$block findInst $name]
        set size [expr {[lsearch $clock_phase_sizes [[$inst getMaster] getName]] + ($inverted ? $want : -$want)}]
        if {$size < 0 || $size >= [llength $clock_phase_sizes]} continue
        replace_cell $name [lindex $clock_phase_sizes $size]
        incr resized
    }
    set highs [lmap pin $core_sinks { high_phase $pin }]
    puts [format "cts: duty pass %d, %d inverters resized, high phase %.3f to %.3f ns at the slow corner" \
        $pass $resized [tcl::mathfunc::min {*}$highs] [tcl::mathfunc::max {*}$highs]]
}

# Bring every group of sinks level with the latest one, by pairs of inverters at the root of the group.
# The tree builder grows each tap's leaves on their own, from two to five pairs of levels deep, so the
# groups of the larger taps arrive up to 0.4 ns after those of the small taps and the gated groups.
proc register_pins_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc clock_arrival {pin_name} { get_property [get_pins $pin_name] arrival_max_rise }

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin }]] / [llength $pins]}
}

proc add_pairs {net count tag} {
    global clock_repeater dbu
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set name [[[$net getFirstOutput] getInst] getName]_balance_$tag
    set output $net
    for {set stage 1} {$stage <= 2 * $count} {incr stage} {
        set output [add_repeater ${name}_$stage [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $output $clock_repeater 0]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
}

set group_nets $gate_copies
dict for {region taps} $tap_nets {
    dict for {index nets} $taps { lappend group_nets {*}$nets }
}
set group_pins [dict create]
foreach net $group_nets {
    set pins [register_pins_below $net]
    if {[llength $pins]} { dict set group_pins $net $pins }
}

# Take the step from the delay pairs at the taps, which drive about the same load as a new pair
set steps {}
dict for {region taps} $tap_nets {
    dict for {index nets} $taps {
        foreach net $nets {
            set driver [[$net getFirstOutput] getInst]
            set first [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
            set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            lappend steps [expr {[clock_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"] - [clock_arrival [$first getName]/A]}]
        }
    }
}
set pair_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]

# Aim every round at the latest group of the first, since a group that gets one pair too many must not
# raise the aim for the rest
set latest [tcl::mathfunc::max {*}[dict values [dict map {net pins} $group_pins { mean_arrival $pins }]]]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set means [dict map {net pins} $group_pins { mean_arrival $pins }]
    set added 0
    dict for {net mean} $means {
        set count [expr {int(($latest - $mean) / $pair_step + 0.5)}]
        if {$count == 0} continue
        add_pairs $net $count $round
        incr added $count
    }
    estimate_parasitics -placement
    set means [dict values [dict map {net pins} $group_pins { mean_arrival $pins }]]
    puts [format "cts: balance round %d, %d pairs of %.3f ns added, group means %.3f to %.3f ns at the slow corner" \
        $round $added $pair_step [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {$added == 0} break
}

# Move each SRAM clock pin up its leaf by a pair of inverters or two, so that it is clocked a little
# before its capture registers. The read paths are the tightest in the core, and the input paths have
# slack. Of the nets that the fanout limit allows, the pin takes the one whose lead over the mean clock
# of its capture registers comes nearest the aim.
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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {region members} $sinks {
    foreach sink $members {
        set iterm [lindex $sink 2]
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} continue
        set name "[$macro getName]/[[$iterm getMTerm] getName]"
        set captures [capture_clock_pins $macro]
        if {![llength $captures]} {
            puts "cts: $name has no capture registers and stays on its leaf"
            continue
        }
        set capture_mean [expr {[tcl::mathop::+ {*}[lmap pin $captures { clock_arrival $pin }]] / [llength $captures]}]
        set best [$iterm getNet]
        set best_miss [expr {abs($capture_mean - [clock_arrival $name] - $clock_macro_lead)}]
        set net [$iterm getNet]
        for {set step 1} {$step <= 4} {incr step} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            if {$step % 2 || [llength [$net getITerms]] > $clock_fanout_limit} continue
            set miss [expr {abs($capture_mean - [clock_arrival [[[$net getFirstOutput] getInst] getName]/Y] - $clock_macro_lead)}]
            if {$miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
        }
        if {$best ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $best
            puts "cts: $name moved to [$best getName]"
        } else {
            puts "cts: $name stays on its leaf"
        }
    }
}

# Legalize the new and resized inverters and report
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/3_cts.odb
write_def $flow_dir/3_cts.def
puts "cts: wrote $flow_dir/3_cts.odb"
