# Floorplan

source flow/settings.tcl
source flow/scan.tcl

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef [macro_lef $master] }
load_libraries slow
read_verilog $netlist_file
link_design $design_top
apply_tool_hooks
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the frozen outline: a square box with a square notch of side box*notch_share at its top right corner
set box $die_box
set notch [expr {$box * $notch_share}]
set inner [expr {$box - $notch}]

# Snap the core edges inward onto the site grid
set site_width 0.48
set row_height 3.78
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
set core_x0 [snap_up $core_inset $site_width]
set core_y0 [snap_up $core_inset $row_height]
set core_x1 [snap_down [expr {$box - $core_inset}] $site_width]
set core_y1 [snap_down [expr {$box - $core_inset}] $row_height]
set notch_x [snap_down [expr {$inner - $core_inset}] $site_width]
set notch_y [snap_down [expr {$inner - $core_inset}] $row_height]

set die_outline [list 0 0 $box 0 $box $inner $inner $inner $inner $box 0 $box]
set core_outline [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y \
    $notch_x $core_y1 $core_x0 $core_y1]
set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, box %.2f um, notch from %.2f um" \
    $cell_area $macro_area $box $inner]
puts [format "floorplan: L core %.0f um2, start utilization %.2f%%" $core_l_area $utilization]

# Make the L-shaped die, core and rows
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name

# The database marks the notch with reserved blockages over all of it: one for placement, and one on every layer
# for routing. The router keeps a spacing from such an obstruction, so a pin that ends on a notch edge could not be
# reached. Keep the placement blockage, and put in place of each routing one an obstruction that leaves the layer's
# spacing free along the two notch edges: pins end on the outline one spacing from it, and no wire, which is wider
# than that strip, can enter the notch.
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} continue
    set shape [$obstruction getBBox]
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set spacing [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} ? [$layer getSpacing] : 0}]
    odb::dbObstruction_destroy $obstruction
    if {$layer eq "NULL"} continue
    # Step back from each side that lies on the notch's inner edges, not from the die's outer edges
    set grid 5
    set step [expr {int(ceil(double($spacing) / $grid)) * $grid}]
    if {$x0 == round($inner * $dbu)} { set x0 [expr {$x0 + $step}] }
    if {$y0 == round($inner * $dbu)} { set y0 [expr {$y0 + $step}] }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr notch_obstructions
}
if {$notch_obstructions == 0} {
    puts "floorplan: FAIL, no reserved routing obstruction over the notch"
    exit 1
}
puts [format "floorplan: notch held by %d routing obstructions, each a spacing back from the notch edges" \
    $notch_obstructions]

# Put the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Record the start figure for the floorplan check
odb::dbDoubleProperty_create $block flow_start_utilization $utilization
odb::dbDoubleProperty_create $block flow_notch_x $inner
odb::dbDoubleProperty_create $block flow_notch_y $inner

# Find macros by master
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Parent of a macro's wrapper, which names its bank
proc macro_owner {inst} {
    join [lrange [split [$inst getName] .] 0 end-2] .
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro with its pin edge up (MX) or down (R0), and fence its halo
set halo_boxes {}
proc place_sram {inst x y pins} {
    global macro_halo_pin macro_halo_other halo_boxes
    lassign [master_size [[$inst getMaster] getName]] width height
    set orient [expr {$pins eq "up" ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set below [expr {$pins eq "down" ? $macro_halo_pin : $macro_halo_other}]
    set above [expr {$pins eq "up" ? $macro_halo_pin : $macro_halo_other}]
    lappend halo_boxes [list [expr {$x - $macro_halo_other}] [expr {$y - $below}] \
        [expr {$x + $width + $macro_halo_other}] [expr {$y + $height + $above}]]
}

# South-west square: queue table and statistics in the corner, deficits and quanta above them
lassign [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] table_lower table_upper
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] table_width table_height
place_sram $table_lower $core_x0 $core_y0 up
place_sram $table_upper $core_x0 [expr {$core_y0 + $table_height + $pair_channel}] down
set shelf_y [expr {$core_y0 + 2 * $table_height + $pair_channel + $shelf_gap}]
lassign [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] slot_lower slot_upper
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] slot_width slot_height
place_sram $slot_lower $core_x0 $shelf_y up
place_sram $slot_upper $core_x0 [expr {$shelf_y + $slot_height + $pair_channel}] down

# North arm: the FIFO pair at the west end of the north edge
lassign [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] fifo_lower fifo_upper
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] fifo_width fifo_height
set fifo_top [expr {$core_y1 - $fifo_height}]
set fifo_bottom [expr {$fifo_top - $pair_channel - $fifo_height}]
place_sram $fifo_upper $core_x0 $fifo_top down
place_sram $fifo_lower $core_x0 $fifo_bottom up

# East arm: one bank a row, descriptor RAM at the east edge and next-pointer RAM west of it
set descriptors [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set next_rams [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] descriptor_width bank_height
lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] next_width
set descriptor_x [expr {$core_x1 - $descriptor_width}]
set next_x [snap_down [expr {$descriptor_x - $row_gap - $next_width}] $site_width]
set row_y $core_y0
set row 0
foreach descriptor $descriptors {
    set pins [expr {$row % 2 == 0 ? "up" : "down"}]
    set next {}
    foreach ram $next_rams {
        if {[macro_owner $ram] eq [macro_owner $descriptor]} { set next $ram }
    }
    if {$next eq ""} { set next [lindex $next_rams $row] }
    place_sram $descriptor $descriptor_x $row_y $pins
    place_sram $next $next_x $row_y $pins
    set step [expr {$pins eq "up" ? $pair_channel : $shelf_gap}]
    set row_y [expr {$row_y + $bank_height + $step}]
    incr row
}
set banks_west [expr {$next_x - $macro_halo_other}]

# Fence the halos and take the rows out from under the macros
foreach halo $halo_boxes {
    lassign $halo x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
cut_rows -halo_width_x 1 -halo_width_y 1

# Keep the PON clock mux and the core test mux at the inner corner
set hub_region [odb::dbRegion_create $block clock_root]
set hub_size 40.0
odb::dbBox_create $hub_region [expr {round(($notch_x - $hub_size) * $dbu)}] \
    [expr {round(($notch_y - $hub_size) * $dbu)}] [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]
set hub_group [odb::dbGroup_create $hub_region clock_root]
set hub_count 0
foreach inst [$block getInsts] {
    foreach pattern $clock_mux_cells {
        if {[string match $pattern [$inst getName]]} {
            $hub_group addInst $inst
            incr hub_count
            break
        }
    }
}
puts "floorplan: $hub_count clock root cells fenced at the inner corner"

# Swap the flip-flops to scan cells before the grid is built
scan_swap_flops

# Power grid
source flow/pdn.tcl

# Place the pins after the grid, because the grid tool takes a pin on the notch edges for a break in the straps.
# Place the pins of one edge in order, evenly from one point to another, each inside the die with its outer end on
# the outline, the notch edges included
set pin_length 0.72
set pin_width 0.2
# Put each pin on a track of its layer, so that it lies on the manufacturing grid and the router enters it straight
proc spread_pins {ports layer x0 y0 x1 y1 inward_x inward_y} {
    global pin_length pin_width track_pitch_x track_pitch_y
    set count [llength $ports]
    set size [expr {$inward_x != 0 ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
    set depth [expr {$pin_length / 2}]
    set index 0
    foreach port $ports {
        set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        if {$inward_x != 0} {
            set y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
        } else {
            set x [expr {round($x / $track_pitch_x) * $track_pitch_x}]
        }
        set x [expr {$x + $inward_x * $depth}]
        set y [expr {$y + $inward_y * $depth}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        incr index
    }
}
proc bus {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# West edge, below the FIFO pair, top to bottom
set west_ports [concat sw_clk sw_rst_n sw_desc_valid sw_desc_ready [bus sw_desc_data 63] \
    sw_drop_valid sw_drop_ready [bus sw_drop_handle 17]]
set west_top [expr {$fifo_bottom - $macro_halo_other - 20.0}]
spread_pins $west_ports $pin_layer_vertical_edge 0 $west_top 0 [expr {$inner + 20.0}] 1 0

# South edge, between the queue table pair and the descriptor banks, west to east
set south_ports [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 15] [bus reg_wdata 31] reg_ack \
    [bus reg_rdata 31] scan_clk test_mode scan_en [bus scan_in 15] [bus scan_out 15]]
set south_west [expr {$core_x0 + $table_width + $macro_halo_other + 20.0}]
set south_east [expr {$banks_west - 20.0}]
spread_pins $south_ports $pin_layer_horizontal_edge $south_west 0 $south_east 0 0 1

# Notch inner corner: PON clocks on the horizontal edge, reset and mode on the vertical edge
spread_pins {clk_xgs clk_gpon} $pin_layer_horizontal_edge [expr {$inner + 6.0}] $inner \
    [expr {$inner + 12.0}] $inner 0 -1
spread_pins {core_rst_n pon_mode_xgs} $pin_layer_vertical_edge $inner [expr {$inner + 6.0}] \
    $inner [expr {$inner + 12.0}] -1 0

# Notch vertical edge: allocations, upward from the corner
set alloc_ports [concat alloc_valid alloc_ready alloc_start [bus alloc_data 23]]
spread_pins $alloc_ports $pin_layer_vertical_edge $inner [expr {$inner + 30.0}] $inner \
    [expr {$inner + 30.0 + 10.0 * [llength $alloc_ports]}] -1 0

# Notch horizontal edge: commands and DBRu, eastward from the corner
set notch_ports [concat cmd_valid cmd_ready [bus cmd_data 127] dbru_valid [bus dbru_data 28]]
spread_pins $notch_ports $pin_layer_horizontal_edge [expr {$inner + 30.0}] $inner \
    [expr {$box - $core_inset - 20.0}] $inner 0 -1


write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
puts "floorplan: wrote $flow_dir/1_floorplan.odb"
