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

endmodule
