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
  input  logic [TOP_SCAN_CHAINS-1:0]           scan_in,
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

  // DISPATCH
  output logic                                 disp_valid,
  output logic                                 disp_last,
  output logic [HANDLE_BITS-1:0]               disp_handle,
  output logic [LENGTH_BITS-1:0]               disp_length,
  output logic [INGRESS_BITS-1:0]              disp_ingress,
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

endmodule
