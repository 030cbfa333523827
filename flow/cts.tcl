# Clock tree

source flow/settings.tcl

# Read the placement
load_libraries slow
read_db $flow_dir/2_place.odb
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
lassign [$root_inst getLocation] root_x root_y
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

# Double width and spacing for the trunk
create_ndr -name clock_trunk \
    -width {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
    -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}

# Build each branch as a chain of buffers along an L from the corner to its region centre.
# The branches are equally long, so they need no balancing of their own.
set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_nets [list [$root_net getName]]
set tap_nets {}
dict for {region centre} $centres {
    lassign $centre centre_x centre_y
    set horizontal [expr {abs($centre_x - $root_x)}]
    set vertical [expr {abs($centre_y - $root_y)}]
    set length [expr {$horizontal + $vertical}]
    set count [expr {max(2, int(ceil($length / $trunk_buffer_spacing)) + 1)}]
    set input_net $root_net
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / ($count - 1)}]
        if {$region eq "north"} {
            set first_leg $vertical
        } else {
            set first_leg $horizontal
        }
        if {$along <= $first_leg} {
            if {$region eq "north"} {
                set x $root_x
                set y [expr {$root_y + $along}]
            } else {
                set x [expr {$root_x + ($centre_x > $root_x ? $along : -$along)}]
                set y $root_y
            }
        } else {
            set rest [expr {$along - $first_leg}]
            if {$region eq "north"} {
                set x [expr {$root_x - $rest}]
                set y $centre_y
            } else {
                set x $centre_x
                set y [expr {$root_y - $rest}]
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "clock_trunk_${region}_$index"]
        $buffer setLocation [to_dbu $x] [to_dbu $y]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        set output_net [odb::dbNet_create $block "clock_trunk_${region}_$index"]
        $output_net setSigType CLOCK
        [$buffer findITerm X] connect $output_net
        if {$index < $count - 1} { lappend trunk_nets [$output_net getName] }
        set input_net $output_net
    }
    dict set tap_nets $region $input_net
    puts [format "cts: %s branch, %.0f um, %d buffers, tap at (%.0f, %.0f)" $region $length $count $centre_x $centre_y]
}

# Move each core sink to the tap of its region
set moved [dict create north 0 south_west 0 east 0]
set gated_nets {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set region [region_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $region]
    dict incr moved $region
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
dict for {region count} $moved { puts "cts: $region tap takes $count sinks" }

foreach net_name $trunk_nets { assign_ndr -ndr clock_trunk -net $net_name }
detailed_placement

# Grow the leaves from the taps, and build the other clocks' trees
set clock_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach root {sw reg} {
    lappend clock_nets [[[[$block findInst [dict get $clock_roots $root]] findITerm Y] getNet] getName]
}
foreach port {clk_xgs clk_gpon scan_clk} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
lappend clock_nets {*}$gated_nets

# Options of the tree builder that OpenROAD lacks come from the tool set-up
clock_tree_synthesis {*}$clock_tool_options -clk_nets $clock_nets -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance

# Legalize the new buffers and report
set_propagated_clock [all_clocks]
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
