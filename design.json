{
  "top": "cmp_lane",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clk_rst.sv",
    "rtl/host_if.sv",
    "rtl/enc_lane.sv",
    "eco/rtl/enc_pack.sv",
    "rtl/mc_if.sv",
    "rtl/dec_unpack.sv",
    "rtl/dec_lane.sv",
    "rtl/dict_install.sv",
    "rtl/sampler.sv",
    "rtl/tracker.sv",
    "rtl/meta_if.sv",
    "eco/rtl/reg_ring.sv",
    "eco/rtl/cmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "por_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "meta_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmp_lane_tb",
    "files": [
      "tb/cmp_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=format",
      "+test=install",
      "+test=core_reset",
      "+test=mc_reset",
      "+test=meta_reset",
      "+test=ring_reset_por",
      "+test=backpressure",
      "+test=poison",
      "+test=tracker",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cmp_lane_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wr_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
