# Hand-off constraints read back

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set mode [setting_from_env HANDOFF_MODE xgs]
set corner [setting_from_env HANDOFF_CORNER slow]
set sdc [setting_from_env HANDOFF_SDC $handoff_dir/${design_top}_$mode.sdc]
set tolerance [setting_from_env HANDOFF_TOLERANCE 0.002]
set work_dir $handoff_dir/work

# Refuse a file that needs anything beyond itself
set file [open $sdc]
set constraints [read $file]
close $file
foreach pattern {{\msource\M} {/opt/} {\mat_mean_arrival\M} {\mmean_clock_arrival\M} {\mclock_arrival::}} {
    if {[regexp -line "^\[^#\]*$pattern.*$" $constraints line]} {
        puts "handoff: check $mode $corner, $sdc is not self-contained: $line"
        exit 1
    }
}

# Read the hand-off netlist and parasitics in a fresh session, with nothing of the layout
load_libraries $corner
read_verilog $handoff_dir/$design_top.v
link_design $design_top
read_spef $handoff_dir/${design_top}_$corner.spef
read_sdc $sdc
puts "handoff: check $mode $corner, read $sdc"

# Compare the worst slacks with those of the project's own constraints on the final layout
set setup [worst_slack -max]
set hold [worst_slack -min]
set expected {}
set file [open $work_dir/$mode.slack]
while {[gets $file line] >= 0} {
    if {[lindex $line 1] eq $corner} { set expected [lrange $line 2 3] }
}
close $file
if {![llength $expected]} {
    puts "handoff: check $mode $corner, no slack of the project's constraints in $work_dir/$mode.slack"
    exit 1
}
lassign $expected flow_setup flow_hold
set setup_gap [expr {abs($setup - $flow_setup)}]
set hold_gap [expr {abs($hold - $flow_hold)}]
set verdict [expr {$setup_gap <= $tolerance && $hold_gap <= $tolerance ? "pass" : "FAIL"}]
puts [format "handoff: check %s %s, setup %.4f ns against %.4f, hold %.4f ns against %.4f, tolerance %.3f ns: %s" \
    $mode $corner $setup $flow_setup $hold $flow_hold $tolerance $verdict]
exit [expr {$verdict ne "pass"}]
