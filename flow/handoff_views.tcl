# Hand-off netlists, abstract and parasitics

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Read the final layout
load_libraries slow
read_db $flow_dir/final/$design_top.odb
set tech [ord::get_db_tech]

# Write the netlist without and with supply pins, both without fill
write_verilog -remove_cells $fill_cells $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design_top}_pg.v
puts "handoff: wrote $handoff_dir/$design_top.v and $handoff_dir/${design_top}_pg.v"

# Write the abstract with every used layer blocked; the outline and pin access are mended after the session
write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.raw.lef
puts "handoff: wrote $work_dir/$design_top.raw.lef"

# Take each cut's resistance from the kit's technology LEF, as sign-off does, since the rules hold none
# and the layout stages changed the database's values
set file [open $tech_lef]
set layer ""
set type ""
while {[gets $file line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set type "" }
    regexp {^\s*TYPE\s+(\w+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "handoff: $layer $ohms ohm a cut"
    }
}
close $file

# Extract the routed wires at nominal values; the corner files scale these
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/${design_top}_typ.spef
puts "handoff: wrote $handoff_dir/${design_top}_typ.spef"
