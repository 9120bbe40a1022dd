include = "signoff/mce_top_low_power.limits.toml"
design = "designs/mce_top_low_power.json"

[files]
synth = "build/mce_top_low_power/synth/1_synth.v"
odb = "build/mce_top_low_power/final.odb"
gds = "build/mce_top_low_power/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["lowpower/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "mce_slice"
lef = "build/mce_slice_low_power/views/mce_slice.lef"
report = "build/signoff/mce_slice_low_power/report.json"
gds = "build/mce_slice_low_power/final.gds"
lib = { slow = "build/mce_slice_low_power/views/mce_slice_slow.lib", fast = "build/mce_slice_low_power/views/mce_slice_fast.lib", typical = "build/mce_slice_low_power/views/mce_slice_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mce_top/func.sdc"]
vars = { MCE_CORE_PERIOD = "8.68" }

[[mode]]
name = "shift"
sdc = ["constraints/mce_top/shift.sdc"]
vars = { MCE_CORE_PERIOD = "8.68" }

[[mode]]
name = "mbist"
sdc = ["constraints/mce_top/mbist.sdc"]
vars = { MCE_CORE_PERIOD = "8.68" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the top's flops are replaced by scan flops and stitched into two chains between these pins after placement"

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_clk_out"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# shift mode takes every reset from its pin through the bypass mux; the tester holds both resets inactive through shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["axi_aresetn", "core_rst_n"]
reason = "test mode takes each reset from its pin after the last register of its path, and the pins are static during shift"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q"]
reason = "the core reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["axi_aresetn"]
to = ["u_axi_reset_sync.u_sync.stage1_q"]
reason = "the AXI reset pin is asynchronous and enters only its two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored; no writable bit lies above bit 2, so only byte lane 0 and data bits 2 to 0 are used"
