include = "signoff/mce_slice_low_power.limits.toml"
design = "designs/mce_slice_low_power.json"

[files]
synth = "build/mce_slice_low_power/synth/1_synth.v"
odb = "build/mce_slice_low_power/final.odb"
gds = "build/mce_slice_low_power/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["lowpower/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mce_slice/func.sdc"]
vars = { MCE_CORE_PERIOD = "8.68" }

[[mode]]
name = "shift"
sdc = ["constraints/mce_slice/shift.sdc"]
vars = { MCE_CORE_PERIOD = "8.68" }

[[mode]]
name = "mbist"
sdc = ["constraints/mce_slice/mbist.sdc"]
vars = { MCE_CORE_PERIOD = "8.68" }

# Port budgets of the slice, valid in all four of its placements in the top. Their figures and derivation stand in
# constraints/grade.tcl.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "vin_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "vout_*"
output_ns = [-0.05, 2.2]
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_en"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_read"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_write"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_data"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_addr*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "idle"
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, between the RTL's own scan ports, which it leaves open or tied low"

[[allow]]
what = "unread_input"
names = ["bist_addr[8]"]
reason = "kept for pin compatibility with release 1.0's slice, whose 512-word macros took nine address bits. The 256-word banks take bits 7 to 0, and the top drives bit 8 low."
