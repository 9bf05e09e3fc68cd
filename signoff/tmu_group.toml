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

# The capture log's macro is not in the partition, but the top's RTL around
# it is part of the partition's bench.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/tmu_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tmu_group/shift.sdc"]

# Port budgets of the partition, from the top floorplan
[[timing.port]]
name = "drv_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmp_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "run_*"
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The record's pin number has five bits, and the two upper ones name the
# group, which the top has already decoded by the stream the record came on.
[[allow]]
what = "unread_input"
names = ["drv_data[63]", "drv_data[62]", "cmp_data[63]", "cmp_data[62]"]
reason = "the upper two bits of the record's pin number name the group, which the stream itself already fixes"

# Scan chains are stitched by the flow after synthesis. The RTL has the
# scan ports, with scan_out tied low, and both modes leave scan_en and
# test_mode at 0 for the functional comparison.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into seven chains in the layout flow"

# The reset is released through the two-flop synchroniser u_reset_sync.
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop synchroniser u_reset_sync"

# In shift mode test_mode takes the reset straight from the pin, past the
# synchroniser, and the tester holds it while the chains shift.
[[crossing]]
scheme = "other"
from = ["mrst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser, and the reset stays static while the chains shift"
