# Functional port budgets

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Allocation, fragment command and DBRu on the notch edges, 40% of the core period
set notch_budget [expr {0.4 * [get_property [get_clocks $core_clock] period]}]
set notch_inputs [get_ports {alloc_valid alloc_data[*] alloc_start cmd_ready}]
set notch_outputs [get_ports {alloc_ready cmd_valid cmd_data[*] dbru_valid dbru_data[*]}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $notch_budget $notch_inputs
set_input_delay {*}$outside -min 0.0 $notch_inputs
set_output_delay {*}$outside -max $notch_budget $notch_outputs
set_output_delay {*}$outside -min 0.0 $notch_outputs

# Switch enqueue and drop return on the west edge
set switch_inputs [get_ports {sw_desc_valid sw_desc_data[*] sw_drop_ready}]
set switch_outputs [get_ports {sw_desc_ready sw_drop_valid sw_drop_handle[*]}]
set outside [at_mean_arrival sw_clk]
set_input_delay {*}$outside -max 4.0 $switch_inputs
set_input_delay {*}$outside -min 0.0 $switch_inputs
set_output_delay {*}$outside -max 4.0 $switch_outputs
set_output_delay {*}$outside -min 0.0 $switch_outputs

# Register port on the south edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 9.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 9.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Scan inputs in service
# The scan pins of the flip-flops keep their setup checks while scan_en is held low, so the scan inputs get a nominal
# 1 ns on the core clock. They are read only in shift mode, which gives them their 18 ns. Chains of the sw_clk and
# reg_clk domains are then held to the crossing limit, which a notch budget in GPON mode would use up.
set scan_inputs [get_ports {scan_in[*]}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max 1.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
