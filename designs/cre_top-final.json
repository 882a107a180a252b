{
  "top": "cre_top",
  "files": [
    "rtl/common/*.v",
    "rtl/bank/*.v",
    "rtl/replication/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "defines": [
    "CRE_FINAL_DROP"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "model/cre_model.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "defines": [
      "CRE_FINAL_DROP"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rounds",
      "+test=multicast",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=stall",
      "+test=onebank",
      "+test=starve",
      "+test=workload",
      "+test=reconfig",
      "+test=errors",
      "+test=random +seed=1",
      "+test=final"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cre_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "cre_bank",
    "cre_replication"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cre_top_func.sdc",
      "constraints/cre_top_final.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst",
      "doc/partitions.rst"
    ]
  }
}
