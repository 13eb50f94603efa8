include = "signoff/remote_pair.limits.toml"
design = "designs/remote_pair.json"

[files]
synth = "build/remote_pair/synth/remote_pair.v"
def = "build/remote_pair/final/remote_pair.def"
gds = "build/remote_pair/final/remote_pair.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/remote_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remote_pair_shift.sdc"]
