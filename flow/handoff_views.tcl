# Hand-off netlists, abstract and parasitics

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Read the final layout
load_libraries slow
read_db $flow_dir/final/$design_top.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Write the netlist without and with supply pins, both without fill
write_verilog -remove_cells $fill_cells $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design_top}_pg.v
puts "handoff: wrote $handoff_dir/$design_top.v and $handoff_dir/${design_top}_pg.v"

# Write the abstract with every used layer blocked
set raw_lef $work_dir/$design_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# The writer blocks the notch on every layer as if it lay inside the block, and TopMetal2 with it.
# Replace its obstructions by the L outline on OVERLAP and on every layer from Metal1 to TopMetal1,
# so that the notch and TopMetal2 stay free for the chip.
set dbu [$block getDefUnits]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]
}
set blocked_layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "Metal1"} { set inside 1 }
    if {$inside && [$layer getType] in {ROUTING CUT}} { lappend blocked_layers [$layer getName] }
    if {[$layer getName] eq "TopMetal1"} break
}
set obstruction "  OBS\n"
foreach layer [concat OVERLAP $blocked_layers] {
    append obstruction "    LAYER $layer ;\n      POLYGON $outline ;\n"
}
append obstruction "  END\n"
set file [open $raw_lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    puts "handoff: no obstructions in $raw_lef"
    exit 1
}
set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstruction]
set file [open $handoff_dir/$design_top.lef w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $handoff_dir/$design_top.lef, L outline $outline, blocked [join $blocked_layers {, }]"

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
