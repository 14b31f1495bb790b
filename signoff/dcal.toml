include = "signoff/dcal.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dcal.v"
def = "build/flow/final/dcal.def"
gds = "build/flow/final/dcal.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcal_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
