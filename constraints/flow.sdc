# Chapala-TM, placement and clock tree

set core_clock clk_xgs
set scan_clock 1
source constraints/clocks.tcl

# Pass clk_xgs through the PON clock mux, because layout is built for the faster rate.
set_case_analysis 1 [get_pins u_clock_mux.u_xgs_gate/B]
# Block clk_gpon at its gate, because the GPON side of the mux is off in XGS mode.
set_case_analysis 0 [get_pins u_clock_mux.u_gpon_gate/B]

# Keep scan_clk apart from the functional clocks, because test_mode is left free here so that one tree
# carries both and shift paths get hold repair, and the test muxes never pass both at once.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {clk_xgs clk_gpon sw_clk reg_clk}]

source constraints/ports.tcl

# Scan ports and scan enable against scan_clk
set scan_inputs [get_ports {scan_en scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 18.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

source constraints/crossings.tcl
