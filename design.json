{
  "top": "xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_sram_128x64.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "tb/xbar_model.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=unicast",
      "+test=broadcast",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_min",
      "+test=egress_credit",
      "+test=disable",
      "+test=test_clocks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar/config.mk",
    "sdc": [
      "constraints/xbar.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unicast_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
