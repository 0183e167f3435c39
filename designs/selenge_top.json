{
  "top": "selenge_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "selenge_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=8",
      "+test=operands +seed=3",
      "+test=resets +seed=4",
      "+test=ring +seed=5",
      "+test=flush +seed=6",
      "+test=saturation +seed=7",
      "+test=stalls +seed=3",
      "+test=resets +seed=9",
      "+test=slow +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/selenge_model.py",
  "macros": [
    "fakeregfile_128x64",
    "selenge_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/selenge_top.sdc",
      "constraints/selenge_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_4096",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
