{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_sram_256x34.sv",
    "rtl/rce_sram_64x256.sv",
    "rtl/rce_regs.sv",
    "rtl/rce_hazard.sv",
    "rtl/rce_offsets.sv",
    "rtl/rce_lookup.sv",
    "rtl/rce_intake.sv",
    "rtl/rce_svc.sv",
    "rtl/rce_slot.sv",
    "rtl/rce_shifter.sv",
    "rtl/rce_axi.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "tb/rce_ref_pkg.sv",
      "tb/rce_ref_check.sv",
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=grow",
      "+test=hazard",
      "+test=cache",
      "+test=order",
      "+test=errors",
      "+test=registers",
      "+test=reset",
      "+test=resetsweep",
      "+test=contexts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_axi_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
