// Front end of the slice: descriptor links, per-port queues, grading and entry allocation.
module mcf_frontend
  import mcf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,

  // SCAN
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  output logic [SCAN_CHAINS-1:0]               scan_out,

  // DESCRIPTOR LINKS
  input  logic [PORTS-1:0]                     desc_valid,
  output logic [PORTS-1:0]                     desc_ready,
  input  logic [PORTS*MLID_BITS-1:0]           desc_mlid,
  input  logic [PORTS*SL_BITS-1:0]             desc_sl,
  input  logic [PORTS*LENGTH_BITS-1:0]         desc_length,
  input  logic [PORTS*HANDLE_BITS-1:0]         desc_handle,

  // ALLOCATION
  output logic                                 alloc_valid,
  output logic [ENTRY_BITS-1:0]                alloc_entry,
  output logic                                 alloc_phase,
  output logic [MLID_BITS-1:0]                 alloc_mlid,
  output logic [SL_BITS-1:0]                   alloc_sl,
  output logic [PORT_BITS-1:0]                 alloc_port,
  output logic [CLASS_BITS-1:0]                alloc_class,
  output logic [HANDLE_BITS-1:0]               alloc_handle,
  output logic [LENGTH_BITS-1:0]               alloc_length,

  // ENTRY RETURN
  input  logic                                 free_valid,
  input  logic [ENTRY_BITS-1:0]                free_entry,

  // CONFIGURATION
  input  logic                                 cfg_enable,
  input  logic                                 cfg_hold,
  output logic                                 cfg_hold_ack,
  input  logic [DEPTH_BITS-1:0]                cfg_depth_threshold,
  input  logic [SHARE_BITS-1:0]                cfg_share_high,
  input  logic [SHARE_BITS-1:0]                cfg_share_low
);

endmodule
