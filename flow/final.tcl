# Final database and hand-off views

source flow/settings.tcl

# Read the routed design in every mode at both corners
load_modes $flow_dir/5_route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set final_dir $flow_dir/final
file mkdir $final_dir
set block [ord::get_db_block]

# Sign-off takes the maximum RC corner as the nominal extraction with 1.12 times its capacitance, while the
# flow times the nominal one. Read that corner's loads from a scaled copy of the extraction and list every
# driver over its capacitance limit.
set max_rc_scale 1.12
proc capacitance_violators {} {
    global extraction_rules final_dir max_rc_scale
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $final_dir/eco_nominal.spef
    exec python3 scripts/scale_spef.py --input $final_dir/eco_nominal.spef --output $final_dir/eco_max_rc.spef \
        --factor $max_rc_scale
    read_spef $final_dir/eco_max_rc.spef
    with_output_to_variable report { report_check_types -max_capacitance -violators -digits 4 }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    file delete $final_dir/eco_nominal.spef $final_dir/eco_max_rc.spef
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
set resized {}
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

if {[llength $violators] || [llength $delayed]} {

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

    # Stop on anything that the change left behind
    set remaining [capacitance_violators]
    drt::check_drc -output_file $report_dir/final_drc.rpt
    set report [open $report_dir/final_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    set antennas [check_antennas]
    puts "final: [llength $remaining] drivers over their capacitance limit at maximum RC after resizing"
    puts "final: $violations router violations, $antennas antenna violations"
    if {[llength $remaining] || $violations || $antennas} {
        puts "final: FAIL, the change left violations"
        exit 1
    }
}
puts "final: [llength $resized] cells resized or added"

# Write the database, the DEF that sign-off reads, and the netlist without fill
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells $fill_cells $final_dir/$design_top.v
puts "final: wrote $final_dir/$design_top.def and $final_dir/$design_top.v"

# Extract the routed wires for the SPEF, after the DEF because extraction drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design_top.spef
puts "final: wrote $final_dir/$design_top.spef"
