{
  "top": "trembler_hrd",
  "files": [
    "rtl/hrd_pkg.sv",
    "rtl/hrd_sync.sv",
    "rtl/hrd_clock_gate.sv",
    "rtl/hrd_sram_256x128.sv",
    "rtl/hrd_sram_256x32.sv",
    "rtl/hrd_ring_node.sv",
    "rtl/hrd_config.sv",
    "rtl/hrd_tile_router.sv",
    "rtl/hrd_lane.sv",
    "rtl/hrd_resid_store.sv",
    "rtl/hrd_base_unpack.sv",
    "rtl/hrd_line_store.sv",
    "rtl/hrd_vfilter.sv",
    "rtl/hrd_hfilter.sv",
    "rtl/hrd_correct.sv",
    "rtl/hrd_pack.sv",
    "rtl/hrd_ctrl.sv",
    "rtl/trembler_hrd.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hrd_tb",
    "files": [
      "tb/hrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=latency",
      "+test=passes",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=malformed",
      "+test=truncated",
      "+test=sparse",
      "+test=framing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hrd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trembler_hrd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}