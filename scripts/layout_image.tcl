# Layout picture

set def_file [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "build/flow/2_place.def"}]
set png_file [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "build/flow/reports/placed.png"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]

# Read the platform views that the layout was made with, then the design
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
foreach lef [glob $kit_dir/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
    set platform_view $platform_lef_dir/[file tail $lef]
    read_lef [expr {[file exists $platform_view] ? $platform_view : $lef}]
}
puts "image: reading $def_file"
read_def $def_file

# Show what the picture is for. A placement shows cells, macros, halos and pins, without grid or wires.
# A routed layout shows cells, macros, pins and the supply straps, without signal wires, which would
# cover everything at this size.
set hidden {}
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
    foreach net_kind {Signal Clock Reset Scan Analog} {
        lappend hidden -display_option [list Nets/$net_kind false]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        lappend hidden -display_option [list Layers/$layer false]
    }
} else {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}
file mkdir [file dirname $png_file]
save_image -width $width {*}$hidden $png_file
if {![file exists $png_file]} {
    puts "image: failed to write $png_file"
    exit 1
}
puts "image: wrote $png_file"
