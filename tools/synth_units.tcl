# Chapala-TM size by unit

# Read the settings given by make
set settings [dict create {*}$argv]
foreach key {top files sdc reports} {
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

# Read the slow corner, macros last
puts "size: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers and cell sizes
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar the same cells as the main synthesis
set_dont_use {
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdf* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers as the main synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Keep the module of every unit of the top.
# A module is kept wherever it is placed, so the reset synchronizers inside four units stay modules as well.
set unit_modules {
    tm_clock_mux tm_clock_test_mux tm_reset_sync
    tm_ingress_fifo tm_classifier tm_drop_return tm_enqueue tm_linked_list tm_queue_table tm_alloc_fifo
    tm_slot_array tm_scheduler tm_header_builder tm_occupancy tm_statistics tm_registers tm_mode_control
}
set_keep_hierarchy $unit_modules

# Read the RTL
puts "size: reading [llength $files] RTL files"
set read_options [list -top $top]
foreach {name value} $parameters {
    lappend read_options -parameter $name=$value
}
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$files
link_design

# List the units, and stop if one was flattened, since its cells would then count under the top
set units {}
set flattened {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string first / $name] >= 0} {
        continue
    }
    if {[get_property $cell is_hierarchical] && [string match u_* $name]} {
        lappend units $name
    } elseif {[regexp {^(u_[^.]+)\.} $name -> unit] && $unit ni $flattened} {
        lappend flattened $unit
    }
}
if {[llength $flattened]} {
    error "size: units flattened, add their modules to unit_modules: [lsort $flattened]"
}
puts "size: keeping [llength $units] units of $top"

# Keep the same clock and reset cells as the main synthesis.
# Their patterns join levels with dots, while a kept module is entered with a slash, so names are compared with
# every slash read as a dot.
set patterns {
    u_clock_mux.u_xgs_gate u_clock_mux.u_gpon_gate u_clock_mux.u_out
    u_clock_mux.u_xgs_enable u_clock_mux.u_gpon_enable
    u_clock_mux.u_xgs_clk_inv u_clock_mux.u_gpon_clk_inv
    u_clock_mux.u_*_reset.u_bypass
    u_*_test_mux.u_func_gate u_*_test_mux.u_scan_gate u_*_test_mux.u_out u_*_test_mux.u_select_inv
    u_*_reset.u_bypass
    *.u_cell
}
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set dotted [string map {/ .} [get_full_name $cell]]
    foreach pattern $patterns {
        if {[string match $pattern $dotted]} {
            lappend clock_cells $cell
            break
        }
    }
}
puts "size: keeping [llength $clock_cells] clock and reset cells"
set_dont_touch $clock_cells

# Read a copy of the constraints with unit paths written as kept modules (u_clock_mux/u_xgs_gate).
# Without it the case analysis on the clock mux names no pin and is dropped.
set source [open $sdc]
set text [read $source]
close $source
regsub -all {\m(u_\w+)\.} $text {\1/} text
set sdc_copy $reports/[file tail $sdc]
set sink [open $sdc_copy w]
puts -nonewline $sink $text
close $sink
read_sdc -read_dir [pwd] -read_dir /opt/signoff $sdc_copy

# Synthesize
puts "size: synthesizing $top with its units kept"
synthesize

# Write the reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt

# Count cells, flip-flops, macros and area by unit, from the path of each cell
set fields {cells flops macros area}
foreach unit [list (top) {*}$units total] {
    foreach field $fields { set count($unit,$field) 0 }
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {[string first / $name] < 0 || $unit ni $units} {
        set unit (top)
    }
    set reference [get_property $cell ref_name]
    set values [list 1 [regexp {^sg13g2_(s?df|dl)} $reference] [string match RM_IHPSG13_* $reference] \
        [get_property $cell area]]
    foreach field $fields value $values {
        set count($unit,$field) [expr {$count($unit,$field) + $value}]
        set count(total,$field) [expr {$count(total,$field) + $value}]
    }
}
set report [open $reports/cell_count.txt w]
foreach unit [list unit {*}[lsort $units] (top) total] {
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
puts "size: wrote $reports/cell_count.txt"
