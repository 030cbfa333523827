# Global and detailed routing

source flow/settings.tcl

# Read the repaired tree in every mode at both corners
load_modes $flow_dir/4_post_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep Metal1 wires clear of each SRAM's edge. Its Metal1 fills the whole outline, which needs 0.6 um
# from a long parallel wire, and the detailed router held such wires at 0.18 um along the pin edge.
set macro_metal1_clearance 0.6
set metal1 [[ord::get_db_tech] findLayer Metal1]
set dbu [[ord::get_db_block] getDefUnits]
set band [expr {round($macro_metal1_clearance * $dbu)}]
set banded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach {bx0 by0 bx1 by1} [list \
        [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0 \
        [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}] \
        [expr {$x0 - $band}] $y0 $x0 $y1 \
        $x1 $y0 [expr {$x1 + $band}] $y1] {
        odb::dbObstruction_create [ord::get_db_block] $metal1 $bx0 $by0 $bx1 $by1
    }
    incr banded
}
puts "route: Metal1 kept $macro_metal1_clearance um clear around $banded SRAMs"

# Route globally, and stop on overflow rather than hand a crowded die to the detailed router.
# The router fails on gcell edges that are short of tracks. Edges over the capacity that the layer
# adjustments leave, but with free tracks, are counted from its report and passed on.
set congestion_report $report_dir/congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    puts "route: global route overflows, see $congestion_report"
    puts "route: $message"
    exit 1
}
set crowded 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set crowded [regexp -all {violation type} [read $report]]
    close $report
}
puts "route: global route has no overflow, $crowded gcells above the adjusted capacity"

# Repair timing on the global routes
estimate_parasitics -global_routing
report_modes route "global route"
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_modes route "global route, repaired"

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
puts "route: [check_antennas] antenna violations after global route"

# Route in detail
set_thread_count $route_threads
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Repair the antennas that routing left, and route the changes, up to three times
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "route: $antennas antenna violations after detailed route, round $round"
    if {$antennas == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Repair timing on extracted wires, and route the changes, by the tool set-up's procedure
source [setting_from_env FLOW_ROUTED_REPAIR ""]
repair_routed_wires $routed_setup_margin $routed_hold_margin $extraction_rules

# Fill the rows with plain fill cells, because decap breaks M1.b
filler_placement $fill_cells
global_connect
check_placement

# Count what the router's checker finds on the filled layout
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "route: $violations router violations"
puts "route: [check_antennas -report_file $report_dir/antenna.rpt] antenna violations"

# Save before extraction, which drops the router's patches
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
puts "route: wrote $flow_dir/5_route.odb"

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_design_area
report_modes route "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
