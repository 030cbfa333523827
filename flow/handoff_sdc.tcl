# Hand-off constraints of one mode

source flow/settings.tcl
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set mode [setting_from_env HANDOFF_MODE xgs]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Read the final layout at both corners with their parasitics, so that each reference register is
# the one nearest the mean arrival at both
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) { read_liberty $lib }
}
read_db $flow_dir/final/$design_top.odb
read_spef -name max $handoff_dir/${design_top}_slow.spef
read_spef -name min $handoff_dir/${design_top}_fast.spef
define_scene slow -liberty $corner_libs(slow) -spef max
define_scene fast -liberty $corner_libs(fast) -spef min
set ::clock_tree_built 1

# Record every constraint that the mode's files set themselves, with the file and line it came from
set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
    set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
    set_max_capacitance set_max_fanout
}
# Refuse constraint files that use a command the recorder does not know, since it would be left out
foreach file [glob constraints/*.sdc constraints/*.tcl] {
    set channel [open $file]
    foreach word [regexp -all -inline -line {^\s*(?:set|create|remove|reset|group|unset)_\w+} [read $channel]] {
        if {[string trim $word] ni $sdc_commands} {
            puts "handoff: $file uses [string trim $word], which the hand-off constraints cannot carry yet"
            exit 1
        }
    }
    close $channel
}
set recorded {}
foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff_set_$command
    proc ::$command args [string map [list COMMAND $command] {
        if {[info level] == 1} {
            set frame [info frame -1]
            if {![dict exists $frame file]} { error "COMMAND was set from outside a constraint file" }
            lappend ::recorded [list COMMAND $args [dict get $frame file] [dict get $frame line]]
        }
        uplevel 1 [list ::handoff_set_COMMAND {*}$args]
    }]
}
source constraints/$mode.sdc
foreach command $sdc_commands {
    if {[info commands ::handoff_set_$command] eq ""} continue
    rename ::$command ""
    rename ::handoff_set_$command ::$command
}
puts "handoff: $mode, [llength $recorded] constraints read from constraints/$mode.sdc"

# Name objects as the written file must find them again
set input_names [lmap port [all_inputs] { get_name $port }]
set output_names [lmap port [all_outputs] { get_name $port }]
set bus_bits [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[(\d+)\]$} [get_name $port] -> base bit]} { dict lappend bus_bits $base $bit }
}
proc name_list {names} {
    if {[llength $names] == 1 && [regexp {^[\w./]+$} [lindex $names 0]]} { return [lindex $names 0] }
    foreach name $names {
        if {[regexp {[\s{}\\"]} $name]} { return [list $names] }
    }
    return "{[join $names]}"
}
proc port_expression {names} {
    if {[lsort $names] eq [lsort $::input_names]} { return {[all_inputs]} }
    if {[lsort $names] eq [lsort $::output_names]} { return {[all_outputs]} }
    set groups [dict create]
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend groups $base $name
        } else {
            dict lappend groups $name $name
        }
    }
    set words {}
    dict for {base members} $groups {
        if {[dict exists $::bus_bits $base] && [llength $members] == [llength [dict get $::bus_bits $base]]} {
            lappend words "$base\[*\]"
        } else {
            lappend words {*}$members
        }
    }
    return "\[get_ports [name_list $words]\]"
}
proc literal {value} {
    set handles [regexp -all -inline {_[0-9a-f]+_p_(\w+)} $value]
    if {[llength $handles] == 0 || [llength $handles] != 2 * [llength $value]} {
        if {[string is double -strict $value] && [regexp {\.\d{5,}} $value]} {
            return [regsub {\.$} [regsub {0+$} [format %.4f $value] ""] .0]
        }
        return [list $value]
    }
    set type [lindex $handles 1]
    switch $type {
        Port { return [port_expression [lmap object $value { get_name $object }]] }
        Clock { return "\[get_clocks [name_list [lmap object $value { get_name $object }]]\]" }
        Pin { return "\[get_pins [name_list [lmap object $value { get_full_name $object }]]\]" }
        Instance { return "\[get_cells [name_list [lmap object $value { get_full_name $object }]]\]" }
        Net { return "\[get_nets [name_list [lmap object $value { get_full_name $object }]]\]" }
    }
    error "no name for a $type in a constraint"
}

# Find the comment over each line: the one that opens its paragraph, and the one right above it
set source_lines [dict create]
proc comments_over {file line} {
    if {![dict exists $::source_lines $file]} {
        set channel [open $file]
        dict set ::source_lines $file [split [read $channel] \n]
        close $channel
    }
    set lines [dict get $::source_lines $file]
    set index [expr {$line - 1}]
    set above {}
    for {set row [expr {$index - 1}]} {$row >= 0 && [regexp {^\s*#} [lindex $lines $row]]} {incr row -1} {
        set above [linsert $above 0 [string trim [lindex $lines $row]]]
    }
    set start $index
    while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} { incr start -1 }
    set opening {}
    for {set row $start} {$row < $index && [regexp {^\s*#} [lindex $lines $row]]} {incr row} {
        lappend opening [string trim [lindex $lines $row]]
    }
    return [list $opening $above]
}

# Write the constraints with literal arguments, each under the comments of its source
set channel [open constraints/$mode.sdc]
set mode_title [string trimleft [gets $channel] "# "]
close $channel
set output [open $handoff_dir/${design_top}_$mode.sdc w]
puts $output "# $mode_title, routed block"
set last_opening {}
set last_above {}
set clocks_done 0
set references_noted 0
foreach entry $recorded {
    lassign $entry command arguments file line
    if {!$clocks_done && $command ne "create_clock"} {
        puts $output "# Clocks reach the registers through the routed tree"
        puts $output "set_propagated_clock \[all_clocks\]"
        set clocks_done 1
    }
    if {!$references_noted && "-reference_pin" in $arguments} {
        puts $output ""
        puts $output "# Port budgets count from the clock arrival at the -reference_pin, the register of that clock whose"
        puts $output "# arrival lies nearest the mean over all its registers, at the slow and the fast corner alike"
        set references_noted 1
    }
    lassign [comments_over $file $line] opening above
    if {[llength $opening] && $opening ne $last_opening} {
        puts $output ""
        puts $output [join $opening \n]
        set last_opening $opening
        set last_above $opening
    }
    if {[llength $above] && $above ne $last_above} {
        puts $output [join $above \n]
    }
    set last_above $above
    puts $output [join [concat $command [lmap argument $arguments { literal $argument }]] " "]
}
close $output
puts "handoff: wrote $handoff_dir/${design_top}_$mode.sdc"

# Report each budget clock's mean arrival over its registers, which the budgets count from
set clocks {}
foreach entry $recorded {
    set at [lsearch -exact [lindex $entry 1] -clock]
    if {$at >= 0 && [lindex $entry 1 [expr {$at + 1}]] ni $clocks} { lappend clocks [lindex $entry 1 [expr {$at + 1}]] }
}
foreach clock $clocks {
    foreach corner {slow fast} {
        puts [format "handoff: %s %s mean arrival of %s at its registers %.3f ns" $mode $corner $clock \
            [mean_clock_arrival $clock $corner]]
    }
}

# Report the slack of the project's own constraints, which the written file must give again
set slack_file [open $work_dir/$mode.slack w]
foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    puts $slack_file "$mode $corner $setup $hold"
    puts [format "handoff: %s %s with the project's constraints, setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
}
close $slack_file
