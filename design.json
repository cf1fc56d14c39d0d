{
  "top": "cpr",
  "files": [
    "rtl/cpr.sv",
    "rtl/cpr_anchor.sv",
    "rtl/cpr_cfg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_derot.sv",
    "rtl/cpr_interp.sv",
    "rtl/cpr_line.sv",
    "rtl/cpr_ram_1r1w.sv",
    "rtl/cpr_search.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_slip.sv",
    "rtl/cpr_slot_seq.sv",
    "rtl/cpr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config",
      "+test=backpressure",
      "+test=slip",
      "+test=gaps",
      "+test=windows",
      "+test=gated_reset",
      "+test=qam16",
      "+test=qam64",
      "+test=ties",
      "+test=soak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
