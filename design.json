{
  "top": "prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_sram_256x128.sv",
    "rtl/prach_regfile_64x64.sv",
    "rtl/prach_ingress.sv",
    "rtl/prach_config.sv",
    "rtl/prach_corr_bank.sv",
    "rtl/prach_sequencer.sv",
    "rtl/prach_noise.sv",
    "rtl/prach_lane.sv",
    "rtl/prach_reduce.sv",
    "rtl/prach_select.sv",
    "rtl/prach_det_table.sv",
    "rtl/prach_egress.sv",
    "rtl/prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=ties",
      "+test=zones",
      "+test=errors",
      "+test=sweeps",
      "+test=reset",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
