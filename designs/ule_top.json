{
  "top": "ule_top",
  "files": [
    "rtl/ule_pkg.sv",
    "rtl/ule_arbiter.sv",
    "rtl/ule_commit.sv",
    "rtl/ule_crc32.sv",
    "rtl/ule_filter.sv",
    "rtl/ule_formatter.sv",
    "rtl/ule_hold_buffer.sv",
    "rtl/ule_icg.sv",
    "rtl/ule_issue_queue.sv",
    "rtl/ule_ram_buffer.sv",
    "rtl/ule_ram_filter.sv",
    "rtl/ule_ram_table.sv",
    "rtl/ule_ram_tags.sv",
    "rtl/ule_reset_sync.sv",
    "rtl/ule_ring.sv",
    "rtl/ule_scoreboard.sv",
    "rtl/ule_slice.sv",
    "rtl/ule_slice_control.sv",
    "rtl/ule_slice_input.sv",
    "rtl/ule_slice_port.sv",
    "rtl/ule_slice_response.sv",
    "rtl/ule_sync.sv",
    "rtl/ule_top.sv",
    "rtl/ule_top_apb.sv",
    "rtl/ule_top_commit.sv",
    "rtl/ule_top_decide.sv",
    "rtl/ule_top_egress.sv",
    "rtl/ule_top_egress_lines.sv",
    "rtl/ule_top_ingress.sv",
    "rtl/ule_top_regs.sv",
    "rtl/ule_top_reset.sv",
    "rtl/ule_top_spine.sv",
    "rtl/ule_top_table.sv",
    "rtl/ule_wait_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ule_top_tb",
    "files": [
      "tb/ule_ref_pkg.sv",
      "tb/ule_dram_model.sv",
      "tb/ule_top_tb.sv"
    ],
    "inc": [
      "tests/cases/top"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=commits",
      "+test=overflow",
      "+test=stalls",
      "+test=parked",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=powerfail +seed=1",
      "+test=powerfail +seed=2",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ule_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "ule_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ule_top.sdc"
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
