// One quadrant of the slice: table lookup, held requests and arbiters for 16 outputs.
module mcf_quadrant
  import mcf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,

  // SCAN
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  output logic [SCAN_CHAINS-1:0]               scan_out,

  // ALLOCATION
  input  logic                                 alloc_valid,
  input  logic [ENTRY_BITS-1:0]                alloc_entry,
  input  logic                                 alloc_phase,
  input  logic [MLID_BITS-1:0]                 alloc_mlid,
  input  logic [SL_BITS-1:0]                   alloc_sl,
  input  logic [PORT_BITS-1:0]                 alloc_port,
  input  logic [CLASS_BITS-1:0]                alloc_class,
  input  logic                                 alloc_pred_valid,
  input  logic [ENTRY_BITS-1:0]                alloc_pred,

  // RELEASE AND STATUS
  input  logic [ENTRIES-1:0]                   rel_fire,
  input  logic [ENTRIES-1:0]                   rel_last,
  output logic [ENTRIES-1:0]                   stat_done,
  output logic [ENTRIES-1:0]                   stat_held,
  output logic [ENTRIES-1:0]                   stat_phase,

  // FIRED MASK READOUT
  input  logic                                 fire_valid,
  input  logic [ENTRY_BITS-1:0]                fire_entry,
  output logic [QUAD_OUTPUTS-1:0]              fire_mask,

  // OUTPUT LINKS
  input  logic [QUAD_OUTPUTS*VLS-1:0]          out_credit,
  output logic [QUAD_OUTPUTS-1:0]              out_accept,
  output logic [QUAD_OUTPUTS*VL_BITS-1:0]      out_accept_vl,
  output logic [QUAD_OUTPUTS*ENTRY_BITS-1:0]   out_accept_entry,

  // CONFIGURATION AND TABLE WINDOW
  input  logic [1:0]                           cfg_slice_id,
  input  logic [1:0]                           cfg_quad_id,
  input  logic                                 cfg_tbl_valid,
  input  logic                                 cfg_tbl_write,
  input  logic [MACRO_BITS-1:0]                cfg_tbl_macro,
  input  logic [TABLE_ADDR_BITS-1:0]           cfg_tbl_addr,
  input  logic [WORD_BITS-1:0]                 cfg_tbl_wdata,
  output logic                                 cfg_tbl_ack,
  output logic [WORD_BITS-1:0]                 cfg_tbl_rdata
);

  logic                                                rst_n_q;

  logic                                                write_valid;
  logic [ENTRY_BITS-1:0]                               write_entry;
  logic                                                write_phase;
  logic [CLASS_BITS-1:0]                               write_class;
  logic [QUAD_OUTPUTS-1:0]                             write_pending;
  logic [QUAD_OUTPUTS-1:0][VL_BITS-1:0]                write_vl;
  logic                                                write_pred_valid;
  logic [ENTRY_BITS-1:0]                               write_pred;

  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0]                pending;
  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0]                requesting;
  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0]                accepted;
  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0][VL_BITS-1:0]   vl;
  logic [ENTRIES-1:0][2**CLASS_BITS-1:1]               class_at_least;
  logic [ENTRIES-1:0]                                  phase;
  logic [ENTRIES-1:0]                                  released;
  logic [QUAD_OUTPUTS-1:0]                             release_free;
  logic [QUAD_OUTPUTS-1:0]                             release_clear;
  logic [QUAD_OUTPUTS-1:0][ENTRIES-1:0]                grant;
  logic [QUAD_OUTPUTS-1:0]                             held;

  // RESET REGISTER
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // SCAN
  // Chains are stitched after placement, so scan_in has no load in the RTL.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:0] scan_unused;                 // scan_in is connected at stitching
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // LOOKUP
  qd_lookup u_lookup (
    .clk              (core_clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_phase      (alloc_phase),
    .alloc_mlid       (alloc_mlid),
    .alloc_sl         (alloc_sl),
    .alloc_port       (alloc_port),
    .alloc_class      (alloc_class),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred),
    .cfg_slice_id     (cfg_slice_id),
    .cfg_quad_id      (cfg_quad_id),
    .cfg_tbl_valid    (cfg_tbl_valid),
    .cfg_tbl_write    (cfg_tbl_write),
    .cfg_tbl_macro    (cfg_tbl_macro),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack),
    .cfg_tbl_rdata    (cfg_tbl_rdata),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_phase      (write_phase),
    .write_class      (write_class),
    .write_pending    (write_pending),
    .write_vl         (write_vl),
    .write_pred_valid (write_pred_valid),
    .write_pred       (write_pred)
  );

  // ENTRY TABLE
  qd_entry_table u_entry_table (
    .clk              (core_clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_phase      (write_phase),
    .write_class      (write_class),
    .write_pending    (write_pending),
    .write_vl         (write_vl),
    .write_pred_valid (write_pred_valid),
    .write_pred       (write_pred),
    .grant            (grant),
    .rel_fire         (rel_fire),
    .rel_last         (rel_last),
    .released         (released),
    .release_free     (release_free),
    .release_clear    (release_clear),
    .pending          (pending),
    .requesting       (requesting),
    .accepted         (accepted),
    .vl               (vl),
    .class_at_least   (class_at_least),
    .phase            (phase)
  );

  // ARBITERS
  for (genvar o = 0; o < QUAD_OUTPUTS; o++) begin : g_output
    logic [ENTRIES-1:0]              column_requesting;
    logic [ENTRIES-1:0][VL_BITS-1:0] column_vl;
    logic [ENTRIES-1:0]              column_accepted;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        column_requesting[e] = requesting[e][o];
        column_vl[e] = vl[e][o];
        column_accepted[e] = accepted[e][o];
      end
    end

    qd_arbiter u_arbiter (
      .clk            (core_clk),
      .rst_n          (rst_n_q),
      .reset_pin_n    (rst_n),
      .credit         (out_credit[o*VLS +: VLS]),
      .accept         (out_accept[o]),
      .accept_vl      (out_accept_vl[o*VL_BITS +: VL_BITS]),
      .accept_entry   (out_accept_entry[o*ENTRY_BITS +: ENTRY_BITS]),
      .pending        (column_requesting),
      .vl             (column_vl),
      .class_at_least (class_at_least),
      .grant          (grant[o]),
      .held           (held[o]),
      .release_free   (release_free[o]),
      .release_clear  (release_clear[o])
    );

    // CHECKS
    // A holder whose release is not under way keeps its output held, and a held output has a holder.
    holder_holds : assert property (@(posedge core_clk) disable iff (!rst_n_q)
      |(column_accepted & ~released) |-> held[o]);
    held_has_holder : assert property (@(posedge core_clk) disable iff (!rst_n_q)
      held[o] |-> |column_accepted);
  end

  // STATUS
  qd_status u_status (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .pending    (pending),
    .accepted   (accepted),
    .phase      (phase),
    .stat_done  (stat_done),
    .stat_held  (stat_held),
    .stat_phase (stat_phase)
  );

  // FIRED MASKS
  qd_fire u_fire (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .released   (released),
    .accepted   (accepted),
    .fire_valid (fire_valid),
    .fire_entry (fire_entry),
    .fire_mask  (fire_mask)
  );

endmodule
