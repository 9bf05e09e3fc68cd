include = "signoff/tmu_group.limits.toml"
design = "designs/tmu_group.json"

[files]
synth = "build/tmu_group/1_synth.v"
odb = "build/tmu_group/6_final.odb"
gds = "build/tmu_group/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/tmu_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tmu_group/shift.sdc"]
