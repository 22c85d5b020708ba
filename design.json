{
  "top": "cdm",
  "files": [
    "rtl/cdm_pkg.sv",
    "rtl/cdm_sync.sv",
    "rtl/cdm_reset_sync.sv",
    "rtl/cdm_clock_gate.sv",
    "rtl/cdm_sram_256x64.sv",
    "rtl/cdm_sram_256x128.sv",
    "rtl/cdm_sram_64x256.sv",
    "rtl/cdm_ingest.sv",
    "rtl/cdm_site_load.sv",
    "rtl/cdm_dispatch.sv",
    "rtl/cdm_bank_alloc.sv",
    "rtl/cdm_bank.sv",
    "rtl/cdm_xbar.sv",
    "rtl/cdm_lane_compress.sv",
    "rtl/cdm_lane_divide.sv",
    "rtl/cdm_lane_search.sv",
    "rtl/cdm_lane_measure.sv",
    "rtl/cdm_lane.sv",
    "rtl/cdm_collect.sv",
    "rtl/cdm_stats.sv",
    "rtl/cdm_profile.sv",
    "rtl/cdm_ring.sv",
    "rtl/cdm_cfg.sv",
    "rtl/cdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "cdm_tb",
    "files": [
      "tb/cdm_tb_ring_slice.sv",
      "tb/cdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=latency",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure +seed=3",
      "+test=errors",
      "+test=overflow",
      "+test=clear",
      "+test=ring_core_reset",
      "+test=profiles"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cdm_func.sdc",
      "constraints/cdm_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_site_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}