# Clocks and on-chip variation

# Port clocks
create_clock -name clk_xgs -period 6.430 [get_ports clk_xgs]
create_clock -name clk_gpon -period 12.860 [get_ports clk_gpon]
create_clock -name sw_clk -period 8.000 [get_ports sw_clk]
create_clock -name reg_clk -period 20.000 [get_ports reg_clk]
if {$scan_clock} {
    create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
}

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.193 [get_clocks clk_xgs]
set_clock_uncertainty -setup 0.386 [get_clocks clk_gpon]
set_clock_uncertainty -setup 0.240 [get_clocks sw_clk]
set_clock_uncertainty -setup 0.600 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {$scan_clock} {
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
}

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
