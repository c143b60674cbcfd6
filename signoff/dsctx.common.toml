# dsctx sign-off settings shared by the release and its ECOs

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/macros/fakeram7_64x21.sv"]

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]"]
reason = "write data bits outside every register's fields, and the AHB transfer type's sequential bit, which the port does not distinguish (interface, AHB-Lite)"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# hresetn is timed as an AHB-Lite input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]

# in shift the tester drives and strobes every pin on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocks.u_reset_sync.u_first", "u_clocks.u_reset_sync.u_second"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through the two-flop reset synchronizer of clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_req", "u_ahb.commit_req", "u_clocks.rst_core", "u_config.access_ack", "u_config.commit_ack", "u_config.core_busy", "u_config.access_busy"]
reason = "single-bit request, acknowledge, busy and reset levels of the four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_write", "u_ahb.access_wdata", "u_ahb.access_addr"]
to = ["u_config.table_write", "u_config.table_data", "u_config.request_status", "u_config.table_entry", "u_config.table_lane"]
reason = "the AHB access is held in hclk registers while access_req is high, and clk_core takes it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.shadow_ctrl", "u_ahb.g_tap_store[*].stored_tap", "u_ahb.g_profile_store[*].stored_offset", "u_ahb.g_gain_store[*].stored_gain", "u_ahb.g_profile_store[*].stored_bits"]
to = ["u_config.committed_ctrl", "u_config.committed_taps", "u_config.committed_offsets", "u_config.selected_offsets", "u_config.committed_gains", "u_config.committed_bits", "u_config.selected_bits"]
reason = "the shadow registers are held while a commit or a table access is pending, and clk_core reads them only after the synchronized commit or access request"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_error", "u_config.access_rdata"]
to = ["u_ahb.ahb_rdata", "u_ahb.ahb_readyout", "u_ahb.ahb_resp"]
reason = "clk_core sets the access result before it raises access_ack and changes it only for the next access, which it takes after access_ack has fallen and hclk has dropped the request; a core reset leaves it as it is, and hclk reads it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "test pins, held at 0 by case analysis in mode func and changed by the tester only with the clocks stopped"
