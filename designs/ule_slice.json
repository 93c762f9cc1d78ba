{
  "top": "ule_slice",
  "files": [
    "rtl/ule_pkg.sv",
    "rtl/ule_icg.sv",
    "rtl/ule_crc32.sv",
    "rtl/ule_ram_filter.sv",
    "rtl/ule_ram_buffer.sv",
    "rtl/ule_slice_input.sv",
    "rtl/ule_filter.sv",
    "rtl/ule_scoreboard.sv",
    "rtl/ule_hold_buffer.sv",
    "rtl/ule_wait_buffer.sv",
    "rtl/ule_issue_queue.sv",
    "rtl/ule_ring.sv",
    "rtl/ule_commit.sv",
    "rtl/ule_arbiter.sv",
    "rtl/ule_formatter.sv",
    "rtl/ule_slice_port.sv",
    "rtl/ule_slice_response.sv",
    "rtl/ule_slice_control.sv",
    "rtl/ule_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ule_slice_tb",
    "files": [
      "tb/ule_ref_pkg.sv",
      "tb/ule_dram_model.sv",
      "tb/ule_slice_tb.sv"
    ],
    "inc": [
      "tests/cases/slice"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=commits",
      "+test=overflow",
      "+test=backpressure",
      "+test=epoch",
      "+test=reset",
      "+test=logoff",
      "+test=power",
      "+test=cases",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ule_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ule_slice.sdc"
    ]
  },
  "goal": {
    "figure": "first_store_cycles_scaled",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
