{
  "top": "qru_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qru_tb",
    "files": [
      "tb/qru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=gated_reset",
      "+test=backpressure",
      "+test=format",
      "+test=arith",
      "+test=collide",
      "+test=queue",
      "+test=random",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "qru_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qru_top/config.mk",
    "sdc": [
      "constraints/qru_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
