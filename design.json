{
  "top": "milarite_stlf",
  "files": [
    "rtl/stlf_pkg.sv",
    "rtl/stlf_sync.sv",
    "rtl/stlf_clock_gate.sv",
    "rtl/stlf_sram.sv",
    "rtl/stlf_lookup.sv",
    "rtl/stlf_fwd_buf.sv",
    "rtl/stlf_merge.sv",
    "rtl/stlf_verify.sv",
    "rtl/stlf_train.sv",
    "rtl/stlf_ring_node.sv",
    "rtl/milarite_stlf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "stlf_tb",
    "files": [
      "tb/stlf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flush",
      "+test=store_order",
      "+test=training",
      "+test=ring_regs",
      "+test=core_reset",
      "+test=random",
      "+test=pipe_off",
      "+test=core_wait",
      "+test=learn_hot",
      "+test=hot_replay",
      "+test=dead_set"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stlf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
