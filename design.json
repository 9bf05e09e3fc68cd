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
    "rtl/tmu_group.sv",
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
      "tb/tigress_tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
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