include = "signoff/mce_top.limits.toml"
design = "designs/mce_top.json"

[files]
synth = "build/mce_top/synth/1_synth.v"
odb = "build/mce_top/final.odb"
gds = "build/mce_top/final.gds"

[power]
# feed points at both ends of every TopMetal2 strap, 5 um inside the die edge
sources.VDD = [
  ["TopMetal2", 5.0, 43.78], ["TopMetal2", 4351.96, 43.78], ["TopMetal2", 5.0, 103.78], ["TopMetal2", 4351.96, 103.78],
  ["TopMetal2", 5.0, 163.78], ["TopMetal2", 4351.96, 163.78], ["TopMetal2", 5.0, 223.78], ["TopMetal2", 4351.96, 223.78],
  ["TopMetal2", 5.0, 283.78], ["TopMetal2", 4351.96, 283.78], ["TopMetal2", 5.0, 343.78], ["TopMetal2", 4351.96, 343.78],
  ["TopMetal2", 5.0, 403.78], ["TopMetal2", 4351.96, 403.78], ["TopMetal2", 5.0, 463.78], ["TopMetal2", 4351.96, 463.78],
  ["TopMetal2", 5.0, 523.78], ["TopMetal2", 4351.96, 523.78], ["TopMetal2", 5.0, 583.78], ["TopMetal2", 4351.96, 583.78],
  ["TopMetal2", 5.0, 643.78], ["TopMetal2", 4351.96, 643.78], ["TopMetal2", 5.0, 703.78], ["TopMetal2", 4351.96, 703.78],
  ["TopMetal2", 5.0, 763.78], ["TopMetal2", 4351.96, 763.78], ["TopMetal2", 5.0, 823.78], ["TopMetal2", 4351.96, 823.78],
  ["TopMetal2", 5.0, 883.78], ["TopMetal2", 4351.96, 883.78], ["TopMetal2", 5.0, 943.78], ["TopMetal2", 4351.96, 943.78],
  ["TopMetal2", 5.0, 1003.78], ["TopMetal2", 4351.96, 1003.78], ["TopMetal2", 5.0, 1063.78], ["TopMetal2", 4351.96, 1063.78],
  ["TopMetal2", 5.0, 1123.78], ["TopMetal2", 4351.96, 1123.78], ["TopMetal2", 5.0, 1183.78], ["TopMetal2", 4351.96, 1183.78],
  ["TopMetal2", 5.0, 1243.78], ["TopMetal2", 4351.96, 1243.78], ["TopMetal2", 5.0, 1303.78], ["TopMetal2", 4351.96, 1303.78],
  ["TopMetal2", 5.0, 1363.78], ["TopMetal2", 4351.96, 1363.78], ["TopMetal2", 5.0, 1423.78], ["TopMetal2", 4351.96, 1423.78],
  ["TopMetal2", 5.0, 1483.78], ["TopMetal2", 4351.96, 1483.78], ["TopMetal2", 5.0, 1543.78], ["TopMetal2", 4351.96, 1543.78],
  ["TopMetal2", 5.0, 1603.78], ["TopMetal2", 4351.96, 1603.78], ["TopMetal2", 5.0, 1663.78], ["TopMetal2", 4351.96, 1663.78],
  ["TopMetal2", 5.0, 1723.78], ["TopMetal2", 4351.96, 1723.78], ["TopMetal2", 5.0, 1783.78], ["TopMetal2", 4351.96, 1783.78],
  ["TopMetal2", 5.0, 1843.78], ["TopMetal2", 4351.96, 1843.78], ["TopMetal2", 5.0, 1903.78], ["TopMetal2", 4351.96, 1903.78],
  ["TopMetal2", 5.0, 1963.78], ["TopMetal2", 4351.96, 1963.78], ["TopMetal2", 5.0, 2023.78], ["TopMetal2", 4351.96, 2023.78],
  ["TopMetal2", 5.0, 2083.78], ["TopMetal2", 4351.96, 2083.78],
]
sources.VSS = [
  ["TopMetal2", 5.0, 13.78], ["TopMetal2", 4351.96, 13.78], ["TopMetal2", 5.0, 73.78], ["TopMetal2", 4351.96, 73.78],
  ["TopMetal2", 5.0, 133.78], ["TopMetal2", 4351.96, 133.78], ["TopMetal2", 5.0, 193.78], ["TopMetal2", 4351.96, 193.78],
  ["TopMetal2", 5.0, 253.78], ["TopMetal2", 4351.96, 253.78], ["TopMetal2", 5.0, 313.78], ["TopMetal2", 4351.96, 313.78],
  ["TopMetal2", 5.0, 373.78], ["TopMetal2", 4351.96, 373.78], ["TopMetal2", 5.0, 433.78], ["TopMetal2", 4351.96, 433.78],
  ["TopMetal2", 5.0, 493.78], ["TopMetal2", 4351.96, 493.78], ["TopMetal2", 5.0, 553.78], ["TopMetal2", 4351.96, 553.78],
  ["TopMetal2", 5.0, 613.78], ["TopMetal2", 4351.96, 613.78], ["TopMetal2", 5.0, 673.78], ["TopMetal2", 4351.96, 673.78],
  ["TopMetal2", 5.0, 733.78], ["TopMetal2", 4351.96, 733.78], ["TopMetal2", 5.0, 793.78], ["TopMetal2", 4351.96, 793.78],
  ["TopMetal2", 5.0, 853.78], ["TopMetal2", 4351.96, 853.78], ["TopMetal2", 5.0, 913.78], ["TopMetal2", 4351.96, 913.78],
  ["TopMetal2", 5.0, 973.78], ["TopMetal2", 4351.96, 973.78], ["TopMetal2", 5.0, 1033.78], ["TopMetal2", 4351.96, 1033.78],
  ["TopMetal2", 5.0, 1093.78], ["TopMetal2", 4351.96, 1093.78], ["TopMetal2", 5.0, 1153.78], ["TopMetal2", 4351.96, 1153.78],
  ["TopMetal2", 5.0, 1213.78], ["TopMetal2", 4351.96, 1213.78], ["TopMetal2", 5.0, 1273.78], ["TopMetal2", 4351.96, 1273.78],
  ["TopMetal2", 5.0, 1333.78], ["TopMetal2", 4351.96, 1333.78], ["TopMetal2", 5.0, 1393.78], ["TopMetal2", 4351.96, 1393.78],
  ["TopMetal2", 5.0, 1453.78], ["TopMetal2", 4351.96, 1453.78], ["TopMetal2", 5.0, 1513.78], ["TopMetal2", 4351.96, 1513.78],
  ["TopMetal2", 5.0, 1573.78], ["TopMetal2", 4351.96, 1573.78], ["TopMetal2", 5.0, 1633.78], ["TopMetal2", 4351.96, 1633.78],
  ["TopMetal2", 5.0, 1693.78], ["TopMetal2", 4351.96, 1693.78], ["TopMetal2", 5.0, 1753.78], ["TopMetal2", 4351.96, 1753.78],
  ["TopMetal2", 5.0, 1813.78], ["TopMetal2", 4351.96, 1813.78], ["TopMetal2", 5.0, 1873.78], ["TopMetal2", 4351.96, 1873.78],
  ["TopMetal2", 5.0, 1933.78], ["TopMetal2", 4351.96, 1933.78], ["TopMetal2", 5.0, 1993.78], ["TopMetal2", 4351.96, 1993.78],
  ["TopMetal2", 5.0, 2053.78], ["TopMetal2", 4351.96, 2053.78], ["TopMetal2", 5.0, 2113.78], ["TopMetal2", 4351.96, 2113.78],
]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "mce_slice"
lef = "build/mce_slice/views/mce_slice.lef"
gds = "build/mce_slice/final.gds"
lib = { slow = "build/mce_slice/views/mce_slice_slow.lib", fast = "build/mce_slice/views/mce_slice_fast.lib", typical = "build/mce_slice/views/mce_slice_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mce_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mce_top/mbist.sdc"]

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
