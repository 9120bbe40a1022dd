include = "signoff/mce_slice.limits.toml"
design = "designs/mce_slice.json"

[files]
synth = "build/mce_slice/synth/1_synth.v"
odb = "build/mce_slice/final.odb"
gds = "build/mce_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]
