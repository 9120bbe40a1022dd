include = "signoff/mce_slice.limits.toml"
design = "designs/mce_slice_reset.json"

[files]
synth = "build/mce_slice_reset/synth/1_synth.v"
odb = "build/mce_slice_reset/final.odb"
gds = "build/mce_slice_reset/final.gds"

# Release 1.0.1 mends the collars' BIST_EN on a core reset on the release 1.0 layout that the same make run builds
[frozen]
start = "build/mce_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*collar_en_hold_q*"]
reason = "each collar gains two hold flops, a tie cell and an OR gate, legalized beside its collar_en_q while every other cell stays where release 1.0 put it; the six flops are new sinks of the clock leaves nearest to collar_en_q with room for two more"

# Planned netlist change: twelve cells added (three collars of two flops, a tie and an OR), and in each collar the
# scan successor of collar_en_q and the BIST_EN gate moved to new nets. The nets with new pins (each collar_en_q and
# the clock leaves and scan enables that take the flops, eight on release 1.0) are routed again besides the new ones.
[[goal]]
figure = "cells_added"
min = 12
max = 12

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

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
