# Hand-off timing view of one mode and corner

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set mode [setting_from_env HANDOFF_MODE xgs]
set corner [setting_from_env HANDOFF_CORNER slow]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Typical views of the kit, beside the slow and fast ones of the layout stages
set corner_libs(typ) [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# Leave out the driving cells, since the model would count the driver into every arc
set file [open $handoff_dir/${design_top}_$mode.sdc]
set constraints [read $file]
close $file
set view_sdc $work_dir/${design_top}_${mode}_view.sdc
set file [open $view_sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* $line]} { puts $file $line }
}
close $file

# Read the final layout at this corner alone, so that no other corner's delays reach the model
load_libraries $corner
read_db $flow_dir/final/$design_top.odb
read_spef $handoff_dir/${design_top}_$corner.spef
read_sdc $view_sdc
puts [format "handoff: %s %s, setup %.3f ns, hold %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name ${design_top}_${mode}_$corner $handoff_dir/${design_top}_${mode}_$corner.lib
puts "handoff: wrote $handoff_dir/${design_top}_${mode}_$corner.lib"
