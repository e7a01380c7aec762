{
  "top": "sfb",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv",
    "rtl/sfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfb_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shrink",
      "+test=overflow",
      "+test=walk",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sfb_model.sv",
  "macros": [
    "sfb_lane",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfb/config.mk",
    "sdc": [
      "constraints/sfb.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
