{
  "top": "yuhina_mtd",
  "files": [
    "rtl/common/*.sv",
    "rtl/beam/*.sv",
    "rtl/top/*.sv"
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
      "build/bench/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 450,
    "plusargs": [
      "+test=workload +cases=build/bench/tests/cases",
      "+test=bist +cases=build/bench/tests/cases",
      "+test=core_reset+coincidence_resets +cases=build/bench/tests/cases",
      "+test=ring_reset+bist_saturation +cases=build/bench/tests/cases +memory_fault=u_beam2.u_weights",
      "+test=ring+registers+coincidence_register+credit_reset +cases=build/bench/tests/cases",
      "+test=plot_stall+coincidence_during+spread_pulse7 +cases=build/bench/tests/cases",
      "+test=candidates+pass_bursts+cap_pass_length +cases=build/bench/tests/cases",
      "+test=residue511+vote_bursts +cases=build/bench/tests/cases",
      "+test=beam_faults+bound_pulse7 +cases=build/bench/tests/cases",
      "+test=no_burst3 +cases=build/bench/tests/cases",
      "+test=bist_mid_dwell +cases=build/bench/tests/cases",
      "+test=pulse7_cut+coincidence_between +cases=build/bench/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mtd_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mtd_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/yuhina_mtd/config.mk",
    "sdc": [
      "sdc/yuhina_mtd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The reference paper on ultra-low-voltage cache fault tolerance, Architecture section (chunk-level fault map)"
    ]
  }
}
