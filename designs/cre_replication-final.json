{
  "top": "cre_replication",
  "files": [
    "rtl/common/*.v",
    "rtl/replication/*.v"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cre_tb",
    "files": [
      "rtl/bank/*.v",
      "rtl/top/*.v",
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
    "instance": "dut.u_replication",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cre_replication_func.sdc"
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
