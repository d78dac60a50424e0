// Register block of the slice: the AXI4-Lite slave on csr_clk and the registers on core_clk.
module top_csr
  import mcf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      csr_clk,
  input  logic                                      regs_rst_n,
  input  logic                                      axi_rst_n,
  input  logic                                      axi_core_ready,
  input  logic                                      scan_en,

  // AXI4-LITE
  input  logic                                      axil_awvalid,
  output logic                                      axil_awready,
  input  logic [CSR_ADDR_BITS-1:0]                  axil_awaddr,
  input  logic                                      axil_wvalid,
  output logic                                      axil_wready,
  input  logic [CSR_DATA_BITS-1:0]                  axil_wdata,
  input  logic [CSR_DATA_BITS/8-1:0]                axil_wstrb,
  output logic                                      axil_bvalid,
  input  logic                                      axil_bready,
  output logic [1:0]                                axil_bresp,
  input  logic                                      axil_arvalid,
  output logic                                      axil_arready,
  input  logic [CSR_ADDR_BITS-1:0]                  axil_araddr,
  output logic                                      axil_rvalid,
  input  logic                                      axil_rready,
  output logic [CSR_DATA_BITS-1:0]                  axil_rdata,
  output logic [1:0]                                axil_rresp,

  // COUNTS
  input  logic                                      count_alloc,
  input  logic                                      count_last,
  input  logic [$clog2(ENTRIES+1)-1:0]              count_partial,

  // CONFIGURATION
  output logic                                      cfg_enable,
  output logic [1:0]                                cfg_slice_id,
  output logic [HOLD_BITS-1:0]                      cfg_hold_time,
  output logic [DEPTH_BITS-1:0]                     cfg_depth_threshold,
  output logic [SHARE_BITS-1:0]                     cfg_share_high,
  output logic [SHARE_BITS-1:0]                     cfg_share_low,

  // TABLE WINDOW
  output logic                                      cfg_hold,
  input  logic                                      cfg_hold_ack,
  output logic [QUADRANTS-1:0]                      cfg_tbl_valid,
  output logic                                      cfg_tbl_write,
  output logic [MACRO_BITS-1:0]                     cfg_tbl_macro,
  output logic [TABLE_ADDR_BITS-1:0]                cfg_tbl_addr,
  output logic [WORD_BITS-1:0]                      cfg_tbl_wdata,
  input  logic [QUADRANTS-1:0]                      cfg_tbl_ack,
  input  logic [QUADRANTS-1:0][WORD_BITS-1:0]       cfg_tbl_rdata
);

  logic                          csr_request;
  logic                          csr_write;
  logic [CSR_ADDR_BITS-3:0]      csr_address;
  logic [CSR_DATA_BITS-1:0]      csr_wdata;
  logic [CSR_DATA_BITS/8-1:0]    csr_wstrb;
  logic                          csr_ack;
  logic                          csr_busy;
  logic                          csr_error;
  logic [CSR_DATA_BITS-1:0]      csr_rdata;

  // SLAVE
  top_csr_axi u_axi (
    .csr_clk      (csr_clk),
    .rst_n        (axi_rst_n),
    .core_ready   (axi_core_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .csr_request  (csr_request),
    .csr_write    (csr_write),
    .csr_address  (csr_address),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_ack      (csr_ack),
    .csr_busy     (csr_busy),
    .csr_error    (csr_error),
    .csr_rdata    (csr_rdata)
  );

  // REGISTERS
  // The request fields cross from csr_clk and the answer crosses back. Both clocks share an
  // origin, so these paths are timed as ordinary synchronous paths.
  top_csr_regs u_regs (
    .core_clk            (core_clk),
    .rst_n               (regs_rst_n),
    .scan_en             (scan_en),
    .csr_request         (csr_request),
    .csr_write           (csr_write),
    .csr_address         (csr_address),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_ack             (csr_ack),
    .csr_busy            (csr_busy),
    .csr_error           (csr_error),
    .csr_rdata           (csr_rdata),
    .count_alloc         (count_alloc),
    .count_last          (count_last),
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

endmodule
