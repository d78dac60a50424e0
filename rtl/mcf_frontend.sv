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
  output logic                                 alloc_pred_valid,
  output logic [ENTRY_BITS-1:0]                alloc_pred,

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

  localparam int DESC_BITS = MLID_BITS + SL_BITS + LENGTH_BITS + HANDLE_BITS;
  localparam int ADDRESS_BITS = PORT_BITS + SLOT_BITS;

  logic                                 rst_n_q;       // reset of every register in the partition
  logic [SCAN_CHAINS-1:0]               unused_scan;
  logic [PORTS-1:0]                     stage_full;
  logic [PORTS-1:0][DESC_BITS-1:0]      stage_desc;
  logic [PORTS-1:0]                     stage_drain;
  logic [PORTS-1:0]                     queue_full;
  logic [PORTS-1:0]                     queue_ready;
  logic [PORTS-1:0][CLASS_BITS-1:0]     queue_class;
  logic                                 write_enable;
  logic [ADDRESS_BITS-1:0]              write_address;
  logic [DESC_BITS-1:0]                 write_data;
  logic                                 read_enable;
  logic [ADDRESS_BITS-1:0]              read_address;
  logic [DESC_BITS-1:0]                 read_data;
  logic                                 allocate;
  logic [PORTS-1:0]                     read_grant;
  logic                                 entry_available;
  logic [ENTRY_BITS-1:0]                entry_number;
  logic                                 entry_phase;
  logic [ENTRIES-1:0]                   entry_returned;

  // RESET
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // SCAN
  // The chains are stitched after placement, so the scan inputs have no load here.
  assign unused_scan = scan_in;
  assign scan_out = '0;

  // SKID STAGES
  for (genvar p = 0; p < PORTS; p++) begin : g_link
    fe_ingress u_ingress (
      .clk        (core_clk),
      .rst_n      (rst_n_q),
      .scan_en    (scan_en),
      .enable     (cfg_enable),
      .link_valid (desc_valid[p]),
      .link_ready (desc_ready[p]),
      .link_desc  ({desc_mlid[p*MLID_BITS +: MLID_BITS],
                    desc_sl[p*SL_BITS +: SL_BITS],
                    desc_length[p*LENGTH_BITS +: LENGTH_BITS],
                    desc_handle[p*HANDLE_BITS +: HANDLE_BITS]}),
      .full       (stage_full[p]),
      .desc       (stage_desc[p]),
      .drain      (stage_drain[p])
    );
  end

  // ENQUEUE
  fe_enqueue u_enqueue (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .stage_full    (stage_full),
    .stage_desc    (stage_desc),
    .stage_drain   (stage_drain),
    .queue_full    (queue_full),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // QUEUES
  fe_queue_ram u_queue_ram (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // GRADING
  fe_grade u_grade (
    .clk                 (core_clk),
    .rst_n               (rst_n_q),
    .write_enable        (write_enable),
    .write_port          (write_address[ADDRESS_BITS-1:SLOT_BITS]),
    .read_enable         (allocate),
    .read_grant          (read_grant),
    .cfg_depth_threshold (cfg_depth_threshold),
    .cfg_share_high      (cfg_share_high),
    .cfg_share_low       (cfg_share_low),
    .queue_full          (queue_full),
    .queue_ready         (queue_ready),
    .queue_class         (queue_class)
  );

  // DEQUEUE AND ALLOCATION
  fe_dequeue u_dequeue (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .queue_ready     (queue_ready),
    .queue_class     (queue_class),
    .allocate        (allocate),
    .read_grant      (read_grant),
    .entry_available (entry_available),
    .entry_number    (entry_number),
    .entry_phase     (entry_phase),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .cfg_hold        (cfg_hold),
    .cfg_hold_ack    (cfg_hold_ack),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_phase     (alloc_phase),
    .alloc_mlid      (alloc_mlid),
    .alloc_sl        (alloc_sl),
    .alloc_port      (alloc_port),
    .alloc_class     (alloc_class),
    .alloc_handle    (alloc_handle),
    .alloc_length    (alloc_length)
  );

  // ENTRIES
  fe_entry_alloc u_entry_alloc (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .allocate   (allocate),
    .available  (entry_available),
    .entry      (entry_number),
    .phase      (entry_phase),
    .free_valid (free_valid),
    .free_entry (free_entry),
    .returned   (entry_returned)
  );

  // FLOWS
  fe_flow_tail u_flow_tail (
    .clk              (core_clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_mlid       (alloc_mlid),
    .alloc_sl         (alloc_sl),
    .alloc_port       (alloc_port),
    .returned         (entry_returned),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred       (alloc_pred)
  );

endmodule
