# Final database and hand-off views

source flow/settings.tcl

# Read the routed design
load_libraries slow
read_db $flow_dir/5_route.odb
set final_dir $flow_dir/final
file mkdir $final_dir

# Write the database, the DEF that sign-off reads, and the netlist without fill
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells $fill_cells $final_dir/$design_top.v
puts "final: wrote $final_dir/$design_top.def and $final_dir/$design_top.v"

# Extract the routed wires for the SPEF, after the DEF because extraction drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design_top.spef
puts "final: wrote $final_dir/$design_top.spef"
