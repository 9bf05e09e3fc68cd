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

# hrst_n is released synchronously to hclk, as AHB-Lite requires of HRESETn,
# so it has the AHB input budget in the functional mode.
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 10.0]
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

# SCAN
# The top's own scan flops and chains come from the layout flow, so the
# synthesised netlist lacks them. scan_en and test_mode stay at 0 for the
# functional comparison.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's flops and are stitched into seven chains in the layout flow, and the partitions' chains are brought to top ports"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike, so htrans[1] alone tells a transfer from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle_reg", "request_toggle_reg", "u_interrupt.irq_level_reg"]
reason = "the bridge's request and acknowledge toggles and the interrupt level, each into a two-flop synchroniser of the far clock"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_mclk_reset_sync.stage1_reg", "u_mclk_reset_sync.stage2_reg"]
reason = "asserted asynchronously, released through the two-flop synchroniser u_mclk_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hclk_reset_flag_reg", "mclk_reset_flag_reg"]
reason = "each domain's reset flag reaches the other domain only through the bridge's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["mrst_n"]
to = ["u_group*.mrst_n"]
reason = "each partition releases mrst_n through its own two-flop synchroniser u_reset_sync, judged in the partition's own run"

[[crossing]]
scheme = "qualified"
from = ["held_addr[*]_reg", "held_write_reg", "held_wdata[*]_reg"]
to = ["access_addr[*]_reg", "access_write_reg", "access_wdata[*]_reg"]
reason = "the held request is stable in hclk and is captured on start, which follows from the request toggle's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["reply_data[*]_reg", "result_error_reg"]
to = ["ahb_hrdata[*]_reg", "ahb_hreadyout_reg", "ahb_hresp_reg"]
reason = "the answer is stable in mclk and is taken on reply_valid, which follows from the acknowledge toggle's synchroniser"
