include = "signoff/mce_top.limits.toml"
design = "designs/mce_top.json"

[files]
synth = "build/mce_top/synth/1_synth.v"
odb = "build/mce_top/final.odb"
gds = "build/mce_top/final.gds"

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
