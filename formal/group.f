formal/ram_models.sv
formal/clock_gate_model.sv
rtl/tmu_pkg.sv
rtl/tmu_clock_gate.sv
rtl/tmu_sync.sv
rtl/tmu_reset_sync.sv
rtl/tmu_sram_2p512x32.sv
rtl/tmu_sram_1p256x32.sv
rtl/tmu_sram_1p512x32.sv
rtl/tmu_bin.sv
rtl/tmu_bin_array.sv
rtl/tmu_group_config.sv
rtl/tmu_group_counters.sv
rtl/tmu_group_deskew.sv
rtl/tmu_group_result.sv
rtl/tmu_group_run_control.sv
rtl/tmu_group_stream_in.sv
rtl/tmu_pair_bypass.sv
rtl/tmu_pair_stage.sv
rtl/tmu_pair_table.sv
rtl/tmu_group.sv
rtl/tmu_limit_check.sv
formal/group_miter.sv
