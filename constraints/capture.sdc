# Chapala-TM, scan capture mode

set core_clock scan_clk
set scan_clock 1
source constraints/clocks.tcl

# Switch every clock root to scan_clk and every internal reset to its port, because test_mode is high during capture.
set_case_analysis 1 [get_ports test_mode]
# Hold scan flip-flops on their functional data, because scan_en is low during the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source constraints/scan_ports.tcl
source constraints/crossings.tcl
