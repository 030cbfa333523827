# Routed parasitics at nominal values, extracted by OpenROAD's own extractor (OpenRCX) from a DEF with the kit's
# rules and the technology LEF's cut resistances, as the sign-off command extracts its corners. The router's own
# extractor read up to 17% more capacitance on single nets of the same layout (run r34), so the flow and the
# hand-off take their routed wires from this one. Run by openroad, which reads the DEF and not the router's database.

source flow/settings.tcl
set def_file [setting_from_env EXTRACT_DEF $flow_dir/final/$design_top.def]
set spef_file [setting_from_env EXTRACT_SPEF $flow_dir/final/$design_top.spef]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef [macro_lef $master] }
read_def $def_file
puts "extract: read $def_file"
puts "extract: [set_kit_cut_resistances] cut layers take their resistance from $tech_lef"

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file
set nets 0
set file [open $spef_file]
while {[gets $file line] >= 0} {
    if {[string match "*D_NET *" $line]} { incr nets }
}
close $file
if {$nets == 0} {
    puts "extract: FAIL, $spef_file holds no net"
    exit 1
}
puts "extract: wrote $spef_file, $nets nets"
