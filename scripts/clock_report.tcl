# Core clock insertion and skew

source flow/settings.tcl
set database [setting_from_env CLOCK_DB $flow_dir/3_cts.odb]

# Run each mode and corner in a session of its own, as sign-off does, and fail on any miss.
# The child's output is copied line by line, because under make this session's stdout is not the log.
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach mode {xgs gpon} {
        foreach corner {slow fast} {
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            set child [open "|[list [info nameofexecutable] -exit -no_init -no_splash -threads 4 [info script]] 2>@1" r]
            while {[gets $child line] >= 0} { puts $line }
            if {[catch {close $child}]} {
                puts "clock: $mode $corner FAILED"
                set failed 1
            }
        }
    }
    puts [expr {$failed ? "clock: FAIL" : "clock: PASS"}]
    exit $failed
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set port_clock [dict get {xgs clk_xgs gpon clk_gpon} $mode]

# Read one corner and one mode
if {![file exists $database]} {
    puts "clock: no database $database"
    exit 1
}
load_libraries $corner
read_db $database
read_sdc constraints/$mode.sdc
set_wire_values
set_propagated_clock [all_clocks]

# Take the extracted parasitics of a routed layout where they are given, else estimate from placement
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    puts "clock: $mode $corner parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
}

# Collect every sink of the core tree, from the test mux output through buffers, inverters and clock gates
set block [ord::get_db_block]
set root [[[$block findInst [dict get $clock_roots core]] findITerm Y] getNet]
set pending [list [list $root 0]]
set seen [dict create]
set sinks {}
set macro_sinks {}
set gated_sinks {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
            set behind [expr {$gated || [string match *lgcp* [$master getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $behind] }
            }
        } elseif {[$master isBlock]} {
            lappend macro_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$gated} { lappend gated_sinks "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}

# Read the late rising arrival at each sink, counted from the PON clock port
proc arrivals {names} {
    set found {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time ne "INF" && $time ne "-INF"} { dict set found $name $time }
    }
    return $found
}
set register_times [arrivals $sinks]
set macro_times [arrivals $macro_sinks]
if {[dict size $register_times] == 0} {
    puts "clock: $mode $corner no timed core sinks"
    exit 1
}

# Compare with the limits
set all_times [concat [dict values $register_times] [dict values $macro_times]]
set latest [tcl::mathfunc::max {*}$all_times]
set earliest [tcl::mathfunc::min {*}$all_times]
set register_earliest [tcl::mathfunc::min {*}[dict values $register_times]]
set register_latest [tcl::mathfunc::max {*}[dict values $register_times]]
set skew [expr {$latest - $earliest}]
set register_skew [expr {$register_latest - $register_earliest}]
set misses 0
puts [format "clock: %s %s, %d register and %d macro clock pins on %s" $mode $corner \
    [dict size $register_times] [dict size $macro_times] $port_clock]
puts [format "clock: %s %s insertion %.3f ns (limit %.1f) %s" $mode $corner $latest $clock_insertion_limit \
    [expr {$latest <= $clock_insertion_limit ? "pass" : [incr misses] ? "MISS" : ""}]]
puts [format "clock: %s %s skew %.3f ns over all sinks (limit %.1f) %s" $mode $corner $skew $clock_skew_limit \
    [expr {$skew <= $clock_skew_limit ? "pass" : [incr misses] ? "MISS" : ""}]]
puts [format "clock: %s %s register skew %.3f ns, registers %.3f to %.3f ns" $mode $corner \
    $register_skew $register_earliest $register_latest]

# Hold each macro clock against its capture registers, those that its outputs drive through buffers at most
dict for {name time} $macro_times {
    set macro [$block findInst [file dirname $name]]
    set capture_times {}
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set loads [[$output getNet] getITerms]
        while {[llength $loads]} {
            set load [lindex $loads 0]
            set loads [lrange $loads 1 end]
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set clock_pin "[$inst getName]/CLK"
            if {[dict exists $register_times $clock_pin]} {
                lappend capture_times [dict get $register_times $clock_pin]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend loads {*}[[[$inst findITerm X] getNet] getITerms]
            }
        }
    }
    if {[llength $capture_times] == 0} {
        set capture_times [dict values $register_times]
    }
    set capture_mean [expr {[tcl::mathop::+ 0 {*}$capture_times] / [llength $capture_times]}]
    set early [expr {$capture_mean - $time}]
    set verdict pass
    if {$early > $macro_clock_early_limit || $early < 0} {
        set verdict MISS
        incr misses
    }
    puts [format "clock: %s %s macro %s at %.3f ns, %.3f ns before its %d capture registers %s" \
        $mode $corner $name $time $early [llength $capture_times] $verdict]
}

# Show how the register arrivals spread, in steps of 0.1 ns, and those behind clock gates
set histogram [dict create]
foreach time [dict values $register_times] {
    dict incr histogram [format %.1f [expr {floor($time * 10) / 10}]]
}
puts "clock: $mode $corner register arrivals by 0.1 ns: [lmap {step count} [lsort -stride 2 -real -index 0 $histogram] { string cat $step : $count }]"
set gated_times [lmap name $gated_sinks { expr {[dict exists $register_times $name] ? [dict get $register_times $name] : [continue]} }]
if {[llength $gated_times]} {
    puts [format "clock: %s %s %d gated registers %.3f to %.3f ns" $mode $corner [llength $gated_times] \
        [tcl::mathfunc::min {*}$gated_times] [tcl::mathfunc::max {*}$gated_times]]
}

# Estimate the high and low phase at each sink from its late rising and falling arrivals
set half_period [expr {[get_property [get_clocks $port_clock] period] / 2}]
set shortest_high $half_period
set shortest_low $half_period
foreach name [concat $sinks $macro_sinks] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
    set high [expr {fmod($fall - $rise + 4 * $half_period, 2 * $half_period)}]
    if {$high < $shortest_high} {
        set shortest_high $high
        set high_pin $name
    }
    if {2 * $half_period - $high < $shortest_low} {
        set shortest_low [expr {2 * $half_period - $high}]
        set low_pin $name
    }
}
foreach {phase pin} {high high_pin low low_pin} {
    if {[info exists $pin]} { puts "clock: $mode $corner shortest $phase phase at [set $pin]" }
}

# The same phases at the outputs of the PON clock mux and of the test mux, ahead of the tree
foreach name [list u_clock_mux.u_out/Y [dict get $clock_roots core]/Y] {
    set pin [get_pins -quiet $name]
    set rise [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    set fall [expr {$pin eq "" ? "" : [get_property $pin arrival_max_fall]}]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        puts "clock: $mode $corner no rising and falling arrivals at $name"
        incr misses
        continue
    }
    set high [expr {fmod($fall - $rise + 4 * $half_period, 2 * $half_period)}]
    set low [expr {2 * $half_period - $high}]
    puts [format "clock: %s %s phases at %s, high %.4f ns, low %.4f ns (limit %.2f) %s" $mode $corner $name \
        $high $low $clock_phase_limit [expr {min($high, $low) >= $clock_phase_limit ? "pass" : [incr misses] ? "MISS" : ""}]]
}
set shortest_phase [expr {min($shortest_high, $shortest_low)}]
puts [format "clock: %s %s phases at the sinks, high at least %.3f ns, low at least %.3f ns (limit %.2f) %s" \
    $mode $corner $shortest_high $shortest_low $clock_phase_limit \
    [expr {$shortest_phase >= $clock_phase_limit ? "pass" : [incr misses] ? "MISS" : ""}]]
exit [expr {$misses > 0}]
