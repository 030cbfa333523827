# Chapala-TM, XGS mode

set core_clock clk_xgs
set scan_clock 0
source constraints/clocks.tcl

# Pass clk_xgs through the PON clock mux and block clk_gpon, because the XGS mode runs the core on clk_xgs alone.
set_case_analysis 1 [get_pins u_clock_mux.u_xgs_gate/B]
# Block clk_gpon at its gate, because the GPON side of the mux is off in XGS mode.
set_case_analysis 0 [get_pins u_clock_mux.u_gpon_gate/B]
# Hold the test muxes on the functional clocks and resets, because test_mode is low in service.
set_case_analysis 0 [get_ports test_mode]
# Hold scan flip-flops on their functional data, because scan_en is low in service.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl
