# Hand-off netlists and abstract; the parasitics are the final layout's own SPEF (flow/extract.tcl)

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Read the final layout
load_libraries slow
read_db $flow_dir/final/$design_top.odb

# Write the netlist without and with supply pins, both without fill
write_verilog -remove_cells $fill_cells $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design_top}_pg.v
puts "handoff: wrote $handoff_dir/$design_top.v and $handoff_dir/${design_top}_pg.v"

# Write the abstract with every used layer blocked; the outline and pin access are mended after the session
write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.raw.lef
puts "handoff: wrote $work_dir/$design_top.raw.lef"
