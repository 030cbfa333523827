# Timing ECO on the routed database
#
# The last setup and hold misses are mended on the routed layout, on the wires as sign-off extracts them: the final
# stage's database is extracted (flow/extract.tcl), every mode is read with maximum RC at the slow corner and
# minimum RC at the fast one, setup and hold are repaired with a margin, and only the changed cells move and only
# their nets are routed again. The result is the block's final database, DEF, netlist and nominal SPEF.

source flow/settings.tcl
set final_dir $flow_dir/final
set work_dir $flow_dir/work
file mkdir $final_dir $work_dir

set nominal [extract_routed $flow_dir/6_final.def $work_dir/final_nominal.spef]
load_modes $flow_dir/6_final.odb [corner_spefs $nominal $work_dir/final]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
report_modes eco "extracted"

# Keep the clock trees as the final stage left them, since their phases and skews are judged on that layout
set clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match *fill* $master]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            incr clock_cells
            break
        }
    }
}
puts "eco: $clock_cells clock tree cells kept as they are"
if {$clock_cells == 0} {
    puts "eco: FAIL, no clock tree cell found"
    exit 1
}

# Remember every cell and its master, to find what the repairs change
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Repair options and settings of the router's own come with the tool set-up
set tool_repair_options [setting_from_env FLOW_ECO_REPAIR_OPTIONS ""]
set tool_eco_hooks [setting_from_env FLOW_ECO_HOOKS ""]
if {$tool_eco_hooks ne ""} { source $tool_eco_hooks }
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$tool_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$tool_repair_options
report_modes eco "repaired"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"

# Legalize the changed cells alone, and route every net that touches them again
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $report_dir/eco_drc.rpt
set report [open $report_dir/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas]
puts "eco: $rerouted net wires routed again, $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
    puts "eco: FAIL, the change left violations"
    exit 1
}

# Write the database, the DEF that sign-off reads, and the netlist without fill
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells $fill_cells $final_dir/$design_top.v
puts "eco: wrote $final_dir/$design_top.def and $final_dir/$design_top.v"

# The nominal SPEF of the final layout, extracted as sign-off does
extract_routed $final_dir/$design_top.def $final_dir/$design_top.spef
puts "eco: wrote $final_dir/$design_top.spef"
