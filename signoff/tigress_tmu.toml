include = "signoff/tigress_tmu.limits.toml"
design = "design.json"

# A 5.5 mm2 die with four partitions: every tool gets three times its usual time.
patience = 3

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

# Scan chain ports in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports in shift mode, at the functional budgets
[[timing.port]]
name = "drv*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmp*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "run_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The outline fixed at RTL freeze: 3154.56 x 1729.77 um
[[goal]]
figure = "die_area_um2"
max = 5456664
