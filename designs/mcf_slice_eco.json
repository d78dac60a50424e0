{
  "top": "mcf_slice",
  "files": [
    "build/eco/src/rtl/mcf_pkg.sv",
    "build/eco/src/rtl/mcf_clock_gate.sv",
    "build/eco/src/rtl/mcf_reset_sync.sv",
    "build/eco/src/rtl/fe_ingress.sv",
    "build/eco/src/rtl/fe_enqueue.sv",
    "build/eco/src/rtl/fe_queue_ram.sv",
    "build/eco/src/rtl/fe_grade.sv",
    "build/eco/src/rtl/fe_dequeue.sv",
    "build/eco/src/rtl/fe_entry_alloc.sv",
    "build/eco/src/rtl/fe_flow_tail.sv",
    "build/eco/src/rtl/mcf_frontend.sv",
    "build/eco/src/rtl/mcf_ram_256x64.sv",
    "build/eco/src/rtl/qd_lookup.sv",
    "build/eco/src/rtl/qd_entry_table.sv",
    "build/eco/src/rtl/qd_first_one.sv",
    "build/eco/src/rtl/qd_arbiter.sv",
    "build/eco/src/rtl/qd_status.sv",
    "build/eco/src/rtl/qd_fire.sv",
    "build/eco/src/rtl/mcf_quadrant.sv",
    "build/eco/src/rtl/top_reset.sv",
    "build/eco/src/rtl/top_combine.sv",
    "build/eco/src/rtl/top_dispatch.sv",
    "build/eco/src/rtl/top_csr_axi.sv",
    "build/eco/src/rtl/top_csr_regs.sv",
    "build/eco/src/rtl/top_csr.sv",
    "build/eco/src/rtl/mcf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "csr_clk",
      "period_ns": 2.41,
      "target_ns": 2.41
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcf_slice_tb",
    "files": [
      "build/eco/src/model/mcf_ref_model.sv",
      "build/eco/src/tb/mcf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=wide_masks",
      "+test=hold_min",
      "+test=credit_drop",
      "+test=edge_masks",
      "+test=table_traffic",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=entry_reuse",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mcf_ref_model.sv",
  "macros": [
    "mcf_frontend",
    "mcf_quadrant",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcf_slice/settings.tcl",
    "sdc": [
      "constraints/mcf_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
