{
  "top": "selenge_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "selenge_tb",
    "files": [
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/tp_ram.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/selenge_tile.sdc"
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
