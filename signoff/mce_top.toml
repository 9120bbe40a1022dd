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
