{
  "top": "tigress_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_sram_2p512x32.sv",
    "rtl/tmu_sram_1p256x32.sv",
    "rtl/tmu_sram_1p512x32.sv",
    "rtl/tmu_bin.sv",
    "rtl/tmu_bin_array.sv",
    "rtl/tmu_group_config.sv",
    "rtl/tmu_group_counters.sv",
    "rtl/tmu_group_deskew.sv",
    "rtl/tmu_group_result.sv",
    "rtl/tmu_group_run_control.sv",
    "rtl/tmu_group_stream_in.sv",
    "rtl/tmu_pair_bypass.sv",
    "rtl/tmu_pair_stage.sv",
    "rtl/tmu_pair_table.sv",
    "rtl/tmu_group.sv",
    "rtl/tmu_ahb_slave.sv",
    "rtl/tmu_bridge_hclk.sv",
    "rtl/tmu_bridge_mclk.sv",
    "rtl/tmu_capture_fifo.sv",
    "rtl/tmu_deskew_loader.sv",
    "rtl/tmu_interrupt.sv",
    "rtl/tmu_limit_check.sv",
    "rtl/tmu_log_writer.sv",
    "rtl/tmu_register_file.sv",
    "rtl/tmu_run_control.sv",
    "rtl/tmu_group_port.sv",
    "rtl/tmu_merge.sv",
    "rtl/tigress_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tigress_tmu_tb",
    "files": [
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_tb_if.sv",
      "tb/tmu_tb_bench.sv",
      "tb/tigress_tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pairing,wrap +seed=2",
      "+test=table +seed=4",
      "+test=access +seed=13",
      "+test=log +seed=5",
      "+test=mrst +seed=6",
      "+test=hrst +seed=7",
      "+test=both +seed=8",
      "+test=bins +seed=9",
      "+test=runs +seed=10",
      "+test=ahb +seed=11",
      "+test=saturate +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tmu_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/tigress_tmu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_measurements_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
