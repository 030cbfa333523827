# Chapala-TM synthesis

# Read the settings given by make
set settings [dict create {*}$argv]
foreach key {top files sdc netlist reports stages} {
    set $key [dict get $settings $key]
}
set parameters [expr {[dict exists $settings parameters] ? [dict get $settings parameters] : {}}]
set includes [expr {[dict exists $settings includes] ? [dict get $settings includes] : {}}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Fix the thread count so that runs repeat
set_thread_count 4

# Read the slow corner, with the macros last because the first library sets the units
puts "synth: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers and cell sizes, so that wires are estimated from the process and not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar physical-only, hold, three-state, latch and scan cells, which later steps insert where needed.
# The clock gates are barred as well: an inferred gate would tie its test enable low and stop scan shift,
# so the RTL places its own gates with the test enable wired.
set_dont_use {
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdf* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity, for the equivalence and sign-off checks.
# Bits of arrays are counted over the whole array, as the sign-off check's reader names them, and the listed
# registers take their own name instead of a local copy's.
set_register_policy -like [dict get $settings register_names] keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the RTL
puts "synth: reading [llength $files] RTL files"
set read_options [list -top $top -arrays bits]
foreach {name value} $parameters {
    lappend read_options -parameter $name=$value
}
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$files
link_design

# Keep the clock muxes, their enables, the reset bypass muxes and the clock gates exactly as instantiated
set clock_cells {}
foreach pattern {
    u_clock_mux.u_xgs_gate u_clock_mux.u_gpon_gate u_clock_mux.u_out
    u_clock_mux.u_xgs_enable u_clock_mux.u_gpon_enable
    u_clock_mux.u_xgs_clk_inv u_clock_mux.u_gpon_clk_inv
    u_clock_mux.u_*_reset.u_bypass
    u_*_test_mux.u_func_gate u_*_test_mux.u_scan_gate u_*_test_mux.u_out u_*_test_mux.u_select_inv
    u_*_reset.u_bypass
} {
    lappend clock_cells {*}[get_cells $pattern]
}
lappend clock_cells {*}[get_cells -quiet *.u_cell]
puts "synth: keeping [llength $clock_cells] clock and reset cells"
set_dont_touch $clock_cells

# Time against the XGS mode, the fastest core clock
read_sdc -read_dir /opt/signoff $sdc

# Synthesize, keeping the inner stages for the equivalence check
puts "synth: synthesizing $top"
synthesize -stages $stages

# Write the netlist and the reports
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_check_types > $reports/check_types.txt

# Count cells, flip-flops, macros and area by unit of the top.
# Gates made by synthesis carry no unit name in the flat netlist and count under the top.
set fields {cells flops macros area}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string match u_* $name] ? [lindex [split $name .] 0] : "(top)"}]
    set reference [get_property $cell ref_name]
    set values [list 1 [regexp {^sg13g2_(s?df|dl)} $reference] [string match RM_IHPSG13_* $reference] \
        [get_property $cell area]]
    if {$unit ni $units} {
        lappend units $unit
        foreach field $fields { set count($unit,$field) 0 }
    }
    foreach field $fields value $values {
        set count($unit,$field) [expr {$count($unit,$field) + $value}]
        set count(total,$field) [expr {[info exists count(total,$field)] ? $count(total,$field) + $value : $value}]
    }
}
set report [open $reports/cell_count.txt w]
foreach unit [list unit {*}[lsort $units] total] {
    if {$unit eq "unit"} {
        set line [format "%-24s %9s %9s %7s %14s" unit cells flops macros area_um2]
    } else {
        set line [format "%-24s %9d %9d %7d %14.1f" $unit $count($unit,cells) $count($unit,flops) \
            $count($unit,macros) $count($unit,area)]
    }
    puts $report $line
    puts $line
}
close $report
puts "synth: wrote $netlist"
