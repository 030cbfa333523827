# Chapala-TM, scan shift mode

set core_clock scan_clk
set scan_clock 1
source constraints/clocks.tcl

# Switch every clock root to scan_clk and every internal reset to its port, because test_mode is high during shift.
set_case_analysis 1 [get_ports test_mode]
# Select the scan inputs of the flip-flops, because scan_en is high during shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/scan_ports.tcl
source constraints/crossings.tcl
