# Hand-off constraints read back

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set mode [setting_from_env HANDOFF_MODE xgs]
set corner [setting_from_env HANDOFF_CORNER slow]
set sdc [setting_from_env HANDOFF_SDC $handoff_dir/${design_top}_$mode.sdc]
set tolerance [setting_from_env HANDOFF_TOLERANCE 0.002]
set work_dir $handoff_dir/work
# The cells' Liberty: the kit's (libs.ref, revision 0.1.4), which the layout stages time with, or the flow
# platform's copies that the sign-off command reads (revision 0.1.3, with other delay tables). An integrator may
# hold either, so the views must time clean with both.
set liberty [setting_from_env HANDOFF_LIBERTY kit]
if {$liberty eq "signoff"} {
    set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set corner_libs($corner) [lmap lib $corner_libs($corner) {
        expr {[file exists $platform_lib_dir/[file tail $lib]] ? "$platform_lib_dir/[file tail $lib]" : $lib}
    }]
} elseif {$liberty ne "kit"} {
    puts "handoff: unknown Liberty set $liberty"
    exit 1
}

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
puts "handoff: check $mode $corner $liberty, read $sdc with [join [lmap lib $corner_libs($corner) { file tail $lib }] {, }]"

# Compare the worst slacks with those of the project's own constraints on the final layout, which the layout
# stages read with the kit's Liberty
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
set reasons {}
if {$liberty eq "kit"} {
    if {abs($setup - $flow_setup) > $tolerance || abs($hold - $flow_hold) > $tolerance} {
        lappend reasons "differs from the project's own reading"
    }
    set flow_setup [format %.4f $flow_setup]
    set flow_hold [format %.4f $flow_hold]
} else {
    set flow_setup -
    set flow_hold -
}
# The delivered views must time clean on their own: any negative setup or hold slack fails, whatever the
# project's own reading
if {$setup < 0.0} { lappend reasons "negative setup slack" }
if {$hold < 0.0} { lappend reasons "negative hold slack" }
# A miss that stays open is listed by name (MODE_CORNER_LIBERTY_CHECK in HANDOFF_LISTED_MISSES) with its reason in
# the README and the integration notes; it is printed as OPEN and does not stop the hand-off. Any other miss fails.
set listed [setting_from_env HANDOFF_LISTED_MISSES ""]
set open_misses {}
foreach {check reason} {setup "negative setup slack" hold "negative hold slack"} {
    set at [lsearch -exact $reasons $reason]
    if {$at >= 0 && "${mode}_${corner}_${liberty}_$check" in $listed} {
        set reasons [lreplace $reasons $at $at]
        lappend open_misses "$reason, listed as open"
    }
}
if {[llength $reasons]} {
    set verdict "FAIL ([join [concat $reasons $open_misses] {, }])"
} elseif {[llength $open_misses]} {
    set verdict "OPEN ([join $open_misses {, }])"
} else {
    set verdict "pass"
}
puts [format "handoff: check %s %s %s, setup %.4f ns against %s, hold %.4f ns against %s, tolerance %.3f ns: %s" \
    $mode $corner $liberty $setup $flow_setup $hold $flow_hold $tolerance $verdict]
if {[llength $reasons] || [llength $open_misses]} {
    foreach {kind name} {max setup min hold} {
        if {[worst_slack -$kind] < 0.0} {
            puts "handoff: worst $name path of $mode $corner:"
            report_checks -path_delay $kind -fields {slew cap input_pins fanout} -digits 4
        }
    }
}
exit [expr {[llength $reasons] > 0}]
