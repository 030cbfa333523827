# Core clock insertion and skew

source flow/settings.tcl
set database [setting_from_env CLOCK_DB $flow_dir/3_cts.odb]

# Run each mode and corner in a session of its own, as sign-off does, and fail on any miss
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach mode {xgs gpon} {
        foreach corner {slow fast} {
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            if {[catch {exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr}]} {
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
estimate_parasitics -placement

# Collect every sink of the core tree, from the test mux output through buffers, inverters and clock gates
set block [ord::get_db_block]
set root [[[$block findInst [dict get $clock_roots core]] findITerm Y] getNet]
set pending [list $root]
set seen [dict create]
set sinks {}
set macro_sinks {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        } elseif {[$master isBlock]} {
            lappend macro_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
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
dict for {name time} $macro_times {
    set early [expr {$register_earliest - $time}]
    set late [expr {$time - $register_latest}]
    set verdict pass
    if {$early > $macro_clock_early_limit || $late > 0} {
        set verdict MISS
        incr misses
    }
    puts [format "clock: %s %s macro %s at %.3f ns, %.3f ns before the earliest register %s" \
        $mode $corner $name $time $early $verdict]
}
exit [expr {$misses > 0}]
