# Crossings and asynchronous inputs

# Asynchronous inputs
set asynchronous_inputs [get_ports {pon_mode_xgs core_rst_n sw_rst_n reg_rst_n}]
# Bound the mode select and the port resets by one XGS period, since each ends in a synchronizer or an asynchronous clear.
set_max_delay 6.430 -ignore_clock_latency -from $asynchronous_inputs
# Drop hold from the asynchronous inputs, because their synchronizers take any arrival.
set_false_path -hold -from $asynchronous_inputs

# Clock pairs that exchange data
if {$core_clock eq "scan_clk"} {
    set clock_pairs {{scan_clk clk_xgs} {scan_clk clk_gpon} {clk_xgs clk_gpon}}
} else {
    set clock_pairs [list [list $core_clock sw_clk] [list $core_clock reg_clk] {clk_xgs clk_gpon}]
}
foreach pair $clock_pairs {
    lassign $pair first second
    foreach {launch capture} [list $first $second $second $first] {
        # Bound each crossing by one XGS period, since it ends in a synchronizer, a Gray pointer or held data.
        set_max_delay 6.430 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # Drop hold on the crossing, because the two clocks have no fixed phase.
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
