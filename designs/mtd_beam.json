{
  "top": "mtd_beam",
  "files": [
    "rtl/common/*.sv",
    "rtl/beam/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yuhina_mtd_tb",
    "files": [
      "rtl/top/*.sv",
      "build/bench/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 300,
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload +cases=build/bench/tests/cases",
      "+test=bist +cases=build/bench/tests/cases",
      "+test=core_reset +cases=build/bench/tests/cases",
      "+test=ring_reset +cases=build/bench/tests/cases",
      "+test=ring+registers +cases=build/bench/tests/cases",
      "+test=plot_stall +cases=build/bench/tests/cases",
      "+test=candidates +cases=build/bench/tests/cases",
      "+test=residue511 +cases=build/bench/tests/cases",
      "+test=beam_faults+bound_pulse7 +cases=build/bench/tests/cases",
      "+test=no_burst3 +cases=build/bench/tests/cases",
      "+test=bist_mid_dwell +cases=build/bench/tests/cases",
      "+test=pulse7_cut +cases=build/bench/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mtd_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mtd_beam/config.mk",
    "sdc": [
      "sdc/mtd_beam_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
