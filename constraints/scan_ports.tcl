# Scan shift port budgets

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Every data port against scan_clk, 18 ns in and out
set shift_inputs [get_ports {sw_desc_valid sw_desc_data[*] sw_drop_ready alloc_valid alloc_data[*] alloc_start
                             cmd_ready reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 18.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 18.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
