{
  "top": "cbr_top",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbr_tb",
    "files": [
      "tb/cbr_ref.sv",
      "tb/cbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=races",
      "+test=random +seed=7,1,14 +phases=4",
      "+test=random +seed=43,2 +phases=4 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +seed=94,3 +phases=4 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ecc",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+96",
      "+test=workload",
      "+test=churn",
      "+test=buffer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "cbr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/cbr_top.tcl",
    "sdc": [
      "constraints/cbr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
