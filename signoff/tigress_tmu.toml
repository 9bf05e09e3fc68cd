include = "signoff/tigress_tmu.limits.toml"
design = "design.json"

[files]
synth = "build/tigress_tmu/1_synth.v"
odb = "build/tigress_tmu/6_final.odb"
gds = "build/tigress_tmu/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tmu_group"
lef = "build/tmu_group/views/tmu_group.lef"
gds = "build/tmu_group/6_final.gds"
lib = { slow = "build/tmu_group/views/tmu_group_slow.lib", typical = "build/tmu_group/views/tmu_group_typ.lib", fast = "build/tmu_group/views/tmu_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/tigress_tmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tigress_tmu/shift.sdc"]
