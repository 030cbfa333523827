# Hand-off views

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR $flow_dir/handoff]
set mode [setting_from_env HANDOFF_MODE xgs]
set corner [setting_from_env HANDOFF_CORNER slow]
file mkdir $handoff_dir

# Read the final layout at one corner, in one mode
load_libraries $corner
read_db $flow_dir/final/chapala_tm.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $flow_dir/final/chapala_tm.spef

# Write the abstract once, from the slow session
if {$corner eq "slow" && $mode eq "xgs"} {
    write_abstract_lef $handoff_dir/chapala_tm.lef
    puts "handoff: wrote $handoff_dir/chapala_tm.lef"
}

# Write this corner's and mode's timing view in a session of its own, so that no other corner's delays leak in
write_timing_model -library_name chapala_tm_${mode}_$corner $handoff_dir/chapala_tm_${mode}_$corner.lib
puts "handoff: wrote $handoff_dir/chapala_tm_${mode}_$corner.lib"
