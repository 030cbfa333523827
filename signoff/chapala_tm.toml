include = "signoff/chapala_tm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/chapala_tm.v"
def = "build/flow/final/chapala_tm.def"
gds = "build/flow/final/chapala_tm.gds"

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Input bits that no register or field reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "sw_desc_data[48]", "sw_desc_data[49]", "sw_desc_data[50]", "sw_desc_data[51]", "sw_desc_data[52]", "sw_desc_data[53]", "sw_desc_data[54]", "sw_desc_data[55]", "sw_desc_data[56]", "sw_desc_data[57]", "sw_desc_data[58]", "sw_desc_data[59]", "sw_desc_data[60]", "sw_desc_data[61]", "sw_desc_data[62]", "sw_desc_data[63]"]
reason = "the interface specification ignores address bits 1:0 and the reserved descriptor bits 63:48, and no register has a field in write-data bits 30:24"

# Modes
[[mode]]
name = "xgs"
sdc = ["constraints/xgs.sdc"]

[[mode]]
name = "gpon"
sdc = ["constraints/gpon.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan inputs in the service modes: read only while scan_en is high, which case analysis holds low there, so the
# constraints give them a nominal 1 ns on the core clock and the shift mode gives them 18 ns
[[timing.port]]
name = ["scan_in*"]
modes = ["xgs", "gpon"]
input_ns = [0.0, 1.0]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pon_mode_xgs"]
reason = "the rate select from the MAC is synchronized into the core before it closes the notch ports and reaches the mux"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sw_rst_n", "reg_rst_n"]
modes = ["xgs", "gpon"]
reason = "each port reset is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sw_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high each internal reset comes straight from its port through the bypass mux, so neither shift nor capture resets the chains"

# PON clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_xgs_enable", "u_clock_mux.u_gpon_enable"]
gated_by = ["u_mode_control.clock_select_gpon_q"]
reason = "each side of the mux requests its clock only once the other side's enable has fallen, through two flip-flops on its own clock, and the core reads both enables through u_mode_control.u_active_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_control.clock_select_gpon_q"]
gated_by = ["u_clock_mux.u_xgs_enable", "u_clock_mux.u_gpon_enable"]
reason = "the core's rate select enters both request synchronizers of the mux, each gated by the other side's enable"

# Ingress FIFO, sw_clk to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray_q", "u_ingress_fifo.write_up_q", "u_ingress_fifo.release_gray_q", "u_mode_control.core_ready"]
reason = "Gray-coded pointers and single-bit states, each through a two-stage synchronizer on the reading clock"

# Drop return, core to sw_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_drop_return.write_gray_q", "u_drop_return.release_gray_q", "u_drop_return.read_up_q"]
reason = "Gray-coded pointers and a single-bit state, each through a two-stage synchronizer on the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_drop_return.entry_q"]
reason = "FIFO words are read on sw_clk only at entries that the synchronized write pointer shows as written and held"

# Register port, reg_clk and core
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_toggle_q", "u_registers.acknowledge_toggle_q"]
reason = "request and acknowledge toggles, each through a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_write_q", "u_registers.hold_address_q", "u_registers.hold_write_data_q", "u_registers.read_data_hold_q"]
reason = "request fields and read data are held stable from before their toggle until the other side's acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains after the first global placement"

# Main rules only: the extra rules take over an hour on a die of this size, and a release run leaves them out too
[decks]
extra_rules = false

[power]
workload = "test=workload"
mode = "xgs"
