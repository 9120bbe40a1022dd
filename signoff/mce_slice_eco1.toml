include = "signoff/mce_slice_eco1.limits.toml"
design = "designs/mce_slice_eco1.json"

[files]
synth = "build/mce_slice_eco1/synth/1_synth.v"
odb = "build/mce_slice_eco1/final.odb"
gds = "build/mce_slice_eco1/final.gds"

# Release 1.1 is a metal-only change of the release 1.0 layout that the same make run builds: the zero
# test's tree inputs from bits 8 and 9 of each correlation sum move to the net of bit 10 of that sum
[frozen]
start = "build/mce_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the zero test is widened by rewiring gates already placed, so every cell, fill cell and pin stays where release 1.0 put it"

# planned netlist change: eight gate inputs rewired, on six nets that lose a load and three that gain one
[[goal]]
figure = "cells_added"
min = 0
max = 0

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

[[goal]]
figure = "nets_rerouted"
max = 9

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
