# Timing repair after the clock tree

source flow/settings.tcl

# Read the tree in every mode at both corners
load_modes $flow_dir/3_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
report_modes post_cts "before repair"

# Buffer the clock gate enables, which the tree spread over many gate copies. Their test enable
# comes from test_mode, which every mode holds constant, so its net is buffered only with -case_ports.
repair_design -case_ports
detailed_placement

# Repair hold before setup, because setup repair packs the SRAM channels with larger cells and then
# leaves no room for the delay cells that the SRAM inputs need (their hold is up to 1 ns at the slow corner)
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
optimize_mirroring
check_placement

# Report each mode and corner
estimate_parasitics -placement
report_design_area
report_modes post_cts repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

write_db $flow_dir/4_post_cts.odb
write_def $flow_dir/4_post_cts.def
puts "post_cts: wrote $flow_dir/4_post_cts.odb"
