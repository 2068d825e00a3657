{
  "top": "cbr_part",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cbr_tb",
    "files": [
      "rtl/top/*.v",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/cbr_part.tcl",
    "sdc": [
      "constraints/cbr_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
