{
  "top": "xbar_tile",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/xbar_clock_mux.sv",
      "rtl/xbar_sync.sv",
      "rtl/xbar_sram_128x64.sv",
      "rtl/top/*.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_tile/config.mk",
    "sdc": [
      "constraints/xbar_tile.func.sdc"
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
