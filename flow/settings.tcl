# Layout settings by stage

# Inputs and outputs
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set design_top chapala_tm
set netlist_file [setting_from_env FLOW_NETLIST build/synth/chapala_tm.v]
set sdc_file [setting_from_env FLOW_SDC constraints/xgs.sdc]
set flow_dir [setting_from_env FLOW_DIR build/flow]
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count 8

# Options of the router's own, kept with the tool set-up, applied once a design is read
proc apply_tool_hooks {} {
    if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
        uplevel #0 [list source $::env(FLOW_TOOL_HOOKS)]
    }
}

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir $kit_dir/libs.ref/sg13g2_sram
# Take the flow platform's views, which the sign-off command reads too
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
proc macro_lef {master} {
    set platform_view $::platform_lef_dir/$master.lef
    if {[file exists $platform_view]} { return $platform_view }
    return $::sram_dir/lef/$master.lef
}
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set corner_libs(slow) [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend corner_libs(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set site_name CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read one corner, or both with their names
proc load_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib $::corner_libs([lindex $corners 0]) { read_liberty $lib }
    }
}

# Wire values of the kit, from its platform correlation
proc set_wire_values {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 2.0E-3 }
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Floorplan
# The outline was frozen at the RTL freeze: a 2,600 um box for the L gives 62% starting utilization of its core.
# A later netlist cannot move it, and the floorplan check fails if the start drifts by more than one point.
set die_box 2600.0
set start_utilization 0.62
set start_utilization_drift 0.01
set core_inset 30.0
set notch_share 0.5
set macro_halo_pin 10.0
set macro_halo_other 40.0
set pair_channel 120.0
set shelf_gap 40.0
set row_gap 40.0
set pin_layer_horizontal_edge Metal2
set pin_layer_vertical_edge Metal3
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chain_count 16
set scan_cell sg13g2_sdfrbp_1
set scan_output_gate sg13g2_and2_1
set scan_output_buffer sg13g2_buf_4
set scan_excluded_patterns {*sync_first* *sync_last* u_clock_mux.*}
set clock_roots {core u_core_test_mux.u_out sw u_sw_test_mux.u_out reg u_reg_test_mux.u_out}

# Placement
set place_density 0.80
set place_timing_option -timing_driven
set place_pad_left 1
set place_pad_right 1
set place_setup_margin 0.05
set place_repair_passes 10

# Clock tree
set clock_mux_cells {u_clock_mux.* u_core_test_mux.*}
set clock_repeater sg13g2_inv_16
set clock_root_cell sg13g2_inv_4
set clock_trunk_root_cell sg13g2_inv_8
set clock_gate_driver sg13g2_inv_8
set clock_gate_load sg13g2_inv_1
set clock_gate_buffer sg13g2_inv_8
set clock_repeater_spacing 300.0
set clock_tap_levels 4
set clock_split_gap 30.0
set clock_buffers {sg13g2_inv_8 sg13g2_inv_16}
set clock_root_buffer sg13g2_inv_16
set clock_max_slew 0.08
set clock_fanout_limit 8
set clock_macro_lead 0.15
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 150
set clock_tool_options [setting_from_env FLOW_CTS_OPTIONS ""]
set clock_insertion_limit 3.0
set clock_skew_limit 0.6
set macro_clock_early_limit 0.3
set clock_phase_limit 3.2
set clock_phase_band 0.006
set clock_phase_sizes {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_phase_passes 2
set clock_balance_rounds 3

# Global route
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Timing after the tree and after routing, in every mode at both corners
set timing_modes {xgs gpon shift capture}
set timing_corners {slow fast}
set repair_setup_margin 0.2
set repair_hold_margin 0.1
# The sign-off extraction reads about 0.13 ns more on the longest routed paths than the flow's (run r14), so
# routed repair keeps that much setup in hand
set routed_setup_margin 0.15
set routed_hold_margin 0.05
# The timing ECO on the extracted routed layout aims this far past zero, so that the delivered netlist and
# parasitics time clean with either revision of the cells' Liberty (run r34)
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Read every mode's constraints with both corners, after the tree, so that port budgets follow the mean arrival.
# With parasitics (a dict of corner and SPEF file), each corner's scenes time that file's wires.
proc load_modes {database {parasitics {}}} {
    foreach corner $::timing_corners {
        foreach lib $::corner_libs($corner) { read_liberty $lib }
    }
    read_db $database
    apply_tool_hooks
    set_wire_values
    estimate_parasitics -placement
    dict for {corner spef} $parasitics { read_spef -name $corner $spef }
    set ::clock_tree_built 1
    foreach mode $::timing_modes {
        set_mode $mode
        foreach corner $::timing_corners {
            set wires [expr {[dict exists $parasitics $corner] ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner) {*}$wires
        }
        read_sdc -mode $mode constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
}

# Routed wires as the sign-off command takes its corners: one extraction at nominal values by the kit's rules, with
# each cut's resistance from the technology LEF, and capacitance times 1.12 at the slow corner (maximum RC) and
# 0.88 at the fast one (minimum RC), resistance unchanged
set corner_capacitance(slow) 1.12
set corner_capacitance(fast) 0.88
# extract_routed(def, spef): that extraction of a routed DEF, in an OpenROAD session of its own (flow/extract.tcl),
# since the router's database does not pass to OpenROAD; its log lies beside the SPEF
proc extract_routed {def spef} {
    set tool [setting_from_env EXTRACT_TOOL openroad]
    set log [file rootname $spef].log
    file mkdir [file dirname $spef]
    set status [catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $tool -exit -no_init -no_splash -threads 1 \
        flow/extract.tcl > $log 2>@1} message]
    if {$status || ![file exists $spef]} {
        puts "extract: FAIL on $def, see $log: $message"
        exit 1
    }
    puts "extract: $def to $spef"
    return $spef
}

# corner_spefs(nominal, stem): the maximum and minimum RC copies of a nominal SPEF, as a dict of corner and file
proc corner_spefs {nominal stem} {
    set files [dict create]
    foreach corner {slow fast} {
        set file ${stem}_$corner.spef
        if {[catch {exec python3 scripts/scale_spef.py --input $nominal --output $file \
                --factor $::corner_capacitance($corner)} message]} {
            puts "extract: FAIL scaling $nominal for $corner: $message"
            exit 1
        }
        puts "extract: $message"
        dict set files $corner $file
    }
    return $files
}

proc set_kit_cut_resistances {} {
    set tech [ord::get_db_tech]
    set file [open $::tech_lef]
    set layer ""
    set type ""
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set type "" }
        regexp {^\s*TYPE\s+(\w+)} $line -> type
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr count
        }
    }
    close $file
    if {$count == 0} {
        puts "settings: no cut resistance in $::tech_lef"
        exit 1
    }
    return $count
}

# Routing
set route_threads 8
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Print setup and hold of each mode and corner
proc report_modes {stage step} {
    foreach mode $::timing_modes {
        foreach corner $::timing_corners {
            set scene ${mode}_$corner
            puts [format "%s: %s, %-5s %-4s setup %7.3f ns TNS %9.2f ns, hold %7.3f ns TNS %9.2f ns" $stage $step $mode $corner \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
}
