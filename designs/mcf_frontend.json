{
  "top": "mcf_frontend",
  "files": [
    "rtl/mcf_pkg.sv",
    "rtl/mcf_clock_gate.sv",
    "rtl/fe_ingress.sv",
    "rtl/fe_enqueue.sv",
    "rtl/fe_queue_ram.sv",
    "rtl/fe_grade.sv",
    "rtl/fe_dequeue.sv",
    "rtl/fe_entry_alloc.sv",
    "rtl/fe_flow_tail.sv",
    "rtl/mcf_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcf_slice_tb",
    "files": [
      "rtl/mcf_reset_sync.sv",
      "rtl/mcf_ram_256x64.sv",
      "rtl/qd_lookup.sv",
      "rtl/qd_entry_table.sv",
      "rtl/qd_first_one.sv",
      "rtl/qd_arbiter.sv",
      "rtl/qd_status.sv",
      "rtl/qd_fire.sv",
      "rtl/mcf_quadrant.sv",
      "rtl/top_reset.sv",
      "rtl/top_combine.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_csr_axi.sv",
      "rtl/top_csr_regs.sv",
      "rtl/top_csr.sv",
      "rtl/mcf_slice.sv",
      "model/mcf_ref_model.sv",
      "tb/mcf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_frontend",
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
  "model": "model/mcf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcf_frontend/settings.tcl",
    "sdc": [
      "constraints/mcf_frontend_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
