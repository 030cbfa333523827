# Placement

source flow/settings.tcl
source flow/scan.tcl

# Read the floorplan
load_libraries slow
read_db $flow_dir/1_floorplan.odb
apply_tool_hooks
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Report how full the rows are before placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "place: cells %.0f um2 in rows of %.0f um2, %.1f%% full" $cell_area $row_area \
    [expr {100.0 * $cell_area / $row_area}]]

# Place globally, then stitch the scan chains by the cells' places
set_placement_padding -global -left $place_pad_left -right $place_pad_right
global_placement -density $place_density -routability_driven {*}$place_timing_option \
    -pad_left $place_pad_left -pad_right $place_pad_right
scan_stitch_chains

# Buffer every port, the scan enable and other wide nets, then legalize
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup on the placed netlist, with a margin for the clock tree and routing
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes
detailed_placement
optimize_mirroring
check_placement

# Report timing at the slow corner and the buffering of scan enable
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set scan_enable_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "place: scan_en port drives $scan_enable_loads pins"

write_db $flow_dir/2_place.odb
write_def $flow_dir/2_place.def
puts "place: wrote $flow_dir/2_place.odb"
