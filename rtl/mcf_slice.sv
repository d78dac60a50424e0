// Multicast forwarding slice: front end, four quadrants, release combine, dispatch and registers.
module mcf_slice
  import mcf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 csr_clk,
  input  logic                                 core_rst_n,
  input  logic                                 csr_rst_n,

  // SCAN
  input  logic                                 scan_en,
  // Chains 10 and 11 are stitched after placement, so their inputs have no load in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0]           scan_out,

  // DESCRIPTOR LINKS
  input  logic [PORTS-1:0]                     desc_valid,
  output logic [PORTS-1:0]                     desc_ready,
  input  logic [PORTS*MLID_BITS-1:0]           desc_mlid,
  input  logic [PORTS*SL_BITS-1:0]             desc_sl,
  input  logic [PORTS*LENGTH_BITS-1:0]         desc_length,
  input  logic [PORTS*HANDLE_BITS-1:0]         desc_handle,

  // OUTPUT LINKS
  input  logic [OUTPUTS*VLS-1:0]               out_credit,
  output logic [OUTPUTS-1:0]                   out_accept,
  output logic [OUTPUTS*VL_BITS-1:0]           out_accept_vl,
  output logic [OUTPUTS*ENTRY_BITS-1:0]        out_accept_entry,

  // DISPATCH
  output logic                                 disp_valid,
  output logic                                 disp_last,
  output logic [HANDLE_BITS-1:0]               disp_handle,
  output logic [LENGTH_BITS-1:0]               disp_length,
  output logic [INGRESS_BITS-1:0]              disp_ingress,
  output logic [ENTRY_BITS-1:0]                disp_entry,
  output logic [OUTPUTS-1:0]                   disp_mask,

  // AXI4-LITE
  input  logic                                 axil_awvalid,
  output logic                                 axil_awready,
  input  logic [CSR_ADDR_BITS-1:0]             axil_awaddr,
  input  logic                                 axil_wvalid,
  output logic                                 axil_wready,
  input  logic [CSR_DATA_BITS-1:0]             axil_wdata,
  input  logic [CSR_DATA_BITS/8-1:0]           axil_wstrb,
  output logic                                 axil_bvalid,
  input  logic                                 axil_bready,
  output logic [1:0]                           axil_bresp,
  input  logic                                 axil_arvalid,
  output logic                                 axil_arready,
  input  logic [CSR_ADDR_BITS-1:0]             axil_araddr,
  output logic                                 axil_rvalid,
  input  logic                                 axil_rready,
  output logic [CSR_DATA_BITS-1:0]             axil_rdata,
  output logic [1:0]                           axil_rresp
);

  logic                                      frontend_rst_n;
  logic [QUADRANTS-1:0]                      quad_rst_n;
  logic                                      combine_rst_n;
  logic                                      dispatch_rst_n;
  logic                                      regs_rst_n;
  logic                                      axi_rst_n;
  logic                                      axi_core_ready;

  logic                                      alloc_valid;
  logic [ENTRY_BITS-1:0]                     alloc_entry;
  logic                                      alloc_phase;
  logic [MLID_BITS-1:0]                      alloc_mlid;
  logic [SL_BITS-1:0]                        alloc_sl;
  logic [PORT_BITS-1:0]                      alloc_port;
  logic [CLASS_BITS-1:0]                     alloc_class;
  logic [HANDLE_BITS-1:0]                    alloc_handle;
  logic [LENGTH_BITS-1:0]                    alloc_length;
  logic                                      alloc_pred_valid;
  logic [ENTRY_BITS-1:0]                     alloc_pred;

  logic [ENTRIES-1:0]                        rel_fire;
  logic [ENTRIES-1:0]                        rel_last;
  logic [QUADRANTS-1:0][ENTRIES-1:0]         stat_done;
  logic [QUADRANTS-1:0][ENTRIES-1:0]         stat_held;
  logic [QUADRANTS-1:0][ENTRIES-1:0]         stat_phase;
  logic                                      fire_valid;
  logic [ENTRY_BITS-1:0]                     fire_entry;
  logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0]    fire_mask;
  logic                                      free_valid;
  logic [ENTRY_BITS-1:0]                     free_entry;
  logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle;
  logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length;
  logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port;

  logic                                      cfg_enable;
  logic [1:0]                                cfg_slice_id;
  logic [HOLD_BITS-1:0]                      cfg_hold_time;
  logic [DEPTH_BITS-1:0]                     cfg_depth_threshold;
  logic [SHARE_BITS-1:0]                     cfg_share_high;
  logic [SHARE_BITS-1:0]                     cfg_share_low;
  logic                                      cfg_hold;
  logic                                      cfg_hold_ack;
  logic [QUADRANTS-1:0]                      cfg_tbl_valid;
  logic                                      cfg_tbl_write;
  logic [MACRO_BITS-1:0]                     cfg_tbl_macro;
  logic [TABLE_ADDR_BITS-1:0]                cfg_tbl_addr;
  logic [WORD_BITS-1:0]                      cfg_tbl_wdata;
  logic [QUADRANTS-1:0]                      cfg_tbl_ack;
  logic [QUADRANTS-1:0][WORD_BITS-1:0]       cfg_tbl_rdata;

  logic                                      count_alloc;
  logic [$clog2(ENTRIES+1)-1:0]              count_partial;

  // RESETS
  top_reset u_reset (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .frontend_rst_n (frontend_rst_n),
    .quad_rst_n     (quad_rst_n),
    .combine_rst_n  (combine_rst_n),
    .dispatch_rst_n (dispatch_rst_n),
    .regs_rst_n     (regs_rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_core_ready (axi_core_ready)
  );

  // FRONT END
  mcf_frontend u_frontend (
    .core_clk            (core_clk),
    .rst_n               (frontend_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0+:SCAN_CHAINS]),
    .scan_out            (scan_out[0+:SCAN_CHAINS]),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_mlid           (desc_mlid),
    .desc_sl             (desc_sl),
    .desc_length         (desc_length),
    .desc_handle         (desc_handle),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_phase         (alloc_phase),
    .alloc_mlid          (alloc_mlid),
    .alloc_sl            (alloc_sl),
    .alloc_port          (alloc_port),
    .alloc_class         (alloc_class),
    .alloc_handle        (alloc_handle),
    .alloc_length        (alloc_length),
    .alloc_pred_valid    (alloc_pred_valid),
    .alloc_pred          (alloc_pred),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .cfg_enable          (cfg_enable),
    .cfg_hold            (cfg_hold),
    .cfg_hold_ack        (cfg_hold_ack),
    .cfg_depth_threshold (cfg_depth_threshold),
    .cfg_share_high      (cfg_share_high),
    .cfg_share_low       (cfg_share_low)
  );

  // QUADRANTS
  // Quadrant q serves outputs 16q to 16q+15 and its scan chains follow the front end's.

  mcf_quadrant u_quad0 (
    .core_clk         (core_clk),
    .rst_n            (quad_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2+:SCAN_CHAINS]),
    .scan_out         (scan_out[2+:SCAN_CHAINS]),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_phase      (alloc_phase),
    .alloc_mlid       (alloc_mlid),
    .alloc_sl         (alloc_sl),
    .alloc_port       (alloc_port),
    .alloc_class      (alloc_class),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred),
    .rel_fire         (rel_fire),
    .rel_last         (rel_last),
    .stat_done        (stat_done[0]),
    .stat_held        (stat_held[0]),
    .stat_phase       (stat_phase[0]),
    .fire_valid       (fire_valid),
    .fire_entry       (fire_entry),
    .fire_mask        (fire_mask[0]),
    .out_credit       (out_credit[0*QUAD_OUTPUTS*VLS+:QUAD_OUTPUTS*VLS]),
    .out_accept       (out_accept[0*QUAD_OUTPUTS+:QUAD_OUTPUTS]),
    .out_accept_vl    (out_accept_vl[0*QUAD_OUTPUTS*VL_BITS+:QUAD_OUTPUTS*VL_BITS]),
    .out_accept_entry (out_accept_entry[0*QUAD_OUTPUTS*ENTRY_BITS+:QUAD_OUTPUTS*ENTRY_BITS]),
    .cfg_slice_id     (cfg_slice_id),
    .cfg_quad_id      (2'd0),
    .cfg_tbl_valid    (cfg_tbl_valid[0]),
    .cfg_tbl_write    (cfg_tbl_write),
    .cfg_tbl_macro    (cfg_tbl_macro),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack[0]),
    .cfg_tbl_rdata    (cfg_tbl_rdata[0])
  );

  mcf_quadrant u_quad1 (
    .core_clk         (core_clk),
    .rst_n            (quad_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4+:SCAN_CHAINS]),
    .scan_out         (scan_out[4+:SCAN_CHAINS]),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_phase      (alloc_phase),
    .alloc_mlid       (alloc_mlid),
    .alloc_sl         (alloc_sl),
    .alloc_port       (alloc_port),
    .alloc_class      (alloc_class),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred),
    .rel_fire         (rel_fire),
    .rel_last         (rel_last),
    .stat_done        (stat_done[1]),
    .stat_held        (stat_held[1]),
    .stat_phase       (stat_phase[1]),
    .fire_valid       (fire_valid),
    .fire_entry       (fire_entry),
    .fire_mask        (fire_mask[1]),
    .out_credit       (out_credit[1*QUAD_OUTPUTS*VLS+:QUAD_OUTPUTS*VLS]),
    .out_accept       (out_accept[1*QUAD_OUTPUTS+:QUAD_OUTPUTS]),
    .out_accept_vl    (out_accept_vl[1*QUAD_OUTPUTS*VL_BITS+:QUAD_OUTPUTS*VL_BITS]),
    .out_accept_entry (out_accept_entry[1*QUAD_OUTPUTS*ENTRY_BITS+:QUAD_OUTPUTS*ENTRY_BITS]),
    .cfg_slice_id     (cfg_slice_id),
    .cfg_quad_id      (2'd1),
    .cfg_tbl_valid    (cfg_tbl_valid[1]),
    .cfg_tbl_write    (cfg_tbl_write),
    .cfg_tbl_macro    (cfg_tbl_macro),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack[1]),
    .cfg_tbl_rdata    (cfg_tbl_rdata[1])
  );

  mcf_quadrant u_quad2 (
    .core_clk         (core_clk),
    .rst_n            (quad_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6+:SCAN_CHAINS]),
    .scan_out         (scan_out[6+:SCAN_CHAINS]),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_phase      (alloc_phase),
    .alloc_mlid       (alloc_mlid),
    .alloc_sl         (alloc_sl),
    .alloc_port       (alloc_port),
    .alloc_class      (alloc_class),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred),
    .rel_fire         (rel_fire),
    .rel_last         (rel_last),
    .stat_done        (stat_done[2]),
    .stat_held        (stat_held[2]),
    .stat_phase       (stat_phase[2]),
    .fire_valid       (fire_valid),
    .fire_entry       (fire_entry),
    .fire_mask        (fire_mask[2]),
    .out_credit       (out_credit[2*QUAD_OUTPUTS*VLS+:QUAD_OUTPUTS*VLS]),
    .out_accept       (out_accept[2*QUAD_OUTPUTS+:QUAD_OUTPUTS]),
    .out_accept_vl    (out_accept_vl[2*QUAD_OUTPUTS*VL_BITS+:QUAD_OUTPUTS*VL_BITS]),
    .out_accept_entry (out_accept_entry[2*QUAD_OUTPUTS*ENTRY_BITS+:QUAD_OUTPUTS*ENTRY_BITS]),
    .cfg_slice_id     (cfg_slice_id),
    .cfg_quad_id      (2'd2),
    .cfg_tbl_valid    (cfg_tbl_valid[2]),
    .cfg_tbl_write    (cfg_tbl_write),
    .cfg_tbl_macro    (cfg_tbl_macro),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack[2]),
    .cfg_tbl_rdata    (cfg_tbl_rdata[2])
  );

  mcf_quadrant u_quad3 (
    .core_clk         (core_clk),
    .rst_n            (quad_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8+:SCAN_CHAINS]),
    .scan_out         (scan_out[8+:SCAN_CHAINS]),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_phase      (alloc_phase),
    .alloc_mlid       (alloc_mlid),
    .alloc_sl         (alloc_sl),
    .alloc_port       (alloc_port),
    .alloc_class      (alloc_class),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred),
    .rel_fire         (rel_fire),
    .rel_last         (rel_last),
    .stat_done        (stat_done[3]),
    .stat_held        (stat_held[3]),
    .stat_phase       (stat_phase[3]),
    .fire_valid       (fire_valid),
    .fire_entry       (fire_entry),
    .fire_mask        (fire_mask[3]),
    .out_credit       (out_credit[3*QUAD_OUTPUTS*VLS+:QUAD_OUTPUTS*VLS]),
    .out_accept       (out_accept[3*QUAD_OUTPUTS+:QUAD_OUTPUTS]),
    .out_accept_vl    (out_accept_vl[3*QUAD_OUTPUTS*VL_BITS+:QUAD_OUTPUTS*VL_BITS]),
    .out_accept_entry (out_accept_entry[3*QUAD_OUTPUTS*ENTRY_BITS+:QUAD_OUTPUTS*ENTRY_BITS]),
    .cfg_slice_id     (cfg_slice_id),
    .cfg_quad_id      (2'd3),
    .cfg_tbl_valid    (cfg_tbl_valid[3]),
    .cfg_tbl_write    (cfg_tbl_write),
    .cfg_tbl_macro    (cfg_tbl_macro),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack[3]),
    .cfg_tbl_rdata    (cfg_tbl_rdata[3])
  );

  // RELEASE COMBINE
  top_combine u_combine (
    .core_clk      (core_clk),
    .rst_n         (combine_rst_n),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_phase   (alloc_phase),
    .alloc_port    (alloc_port),
    .alloc_handle  (alloc_handle),
    .alloc_length  (alloc_length),
    .stat_done     (stat_done),
    .stat_held     (stat_held),
    .stat_phase    (stat_phase),
    .rel_fire      (rel_fire),
    .rel_last      (rel_last),
    .entry_handle  (entry_handle),
    .entry_length  (entry_length),
    .entry_port    (entry_port),
    .cfg_hold_time (cfg_hold_time),
    .count_alloc   (count_alloc),
    .count_partial (count_partial)
  );

  // DISPATCH
  top_dispatch u_dispatch (
    .core_clk         (core_clk),
    .rst_n            (dispatch_rst_n),
    .rel_fire         (rel_fire),
    .rel_last         (rel_last),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred),
    .entry_handle     (entry_handle),
    .entry_length     (entry_length),
    .entry_port       (entry_port),
    .cfg_slice_id     (cfg_slice_id),
    .fire_valid       (fire_valid),
    .fire_entry       (fire_entry),
    .fire_mask        (fire_mask),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .disp_valid       (disp_valid),
    .disp_last        (disp_last),
    .disp_handle      (disp_handle),
    .disp_length      (disp_length),
    .disp_ingress     (disp_ingress),
    .disp_entry       (disp_entry),
    .disp_mask        (disp_mask)
  );

  // REGISTERS
  top_csr u_csr (
    .core_clk            (core_clk),
    .csr_clk             (csr_clk),
    .regs_rst_n          (regs_rst_n),
    .axi_rst_n           (axi_rst_n),
    .axi_core_ready      (axi_core_ready),
    .scan_en             (scan_en),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .count_alloc         (count_alloc),
    .count_last          (free_valid),
    .count_partial       (count_partial),
    .cfg_enable          (cfg_enable),
    .cfg_slice_id        (cfg_slice_id),
    .cfg_hold_time       (cfg_hold_time),
    .cfg_depth_threshold (cfg_depth_threshold),
    .cfg_share_high      (cfg_share_high),
    .cfg_share_low       (cfg_share_low),
    .cfg_hold            (cfg_hold),
    .cfg_hold_ack        (cfg_hold_ack),
    .cfg_tbl_valid       (cfg_tbl_valid),
    .cfg_tbl_write       (cfg_tbl_write),
    .cfg_tbl_macro       (cfg_tbl_macro),
    .cfg_tbl_addr        (cfg_tbl_addr),
    .cfg_tbl_wdata       (cfg_tbl_wdata),
    .cfg_tbl_ack         (cfg_tbl_ack),
    .cfg_tbl_rdata       (cfg_tbl_rdata)
  );

  // TOP SCAN CHAINS
  // The core and CSR chains of the top's own flops are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-2+:2] = '0;

endmodule
