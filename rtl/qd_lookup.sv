// Table lookup of the quadrant: reads the mask and SL-to-VL macros for each allocation, and the table window.
module qd_lookup
  import mcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,          // registered partition reset
  input  logic                                 scan_en,

  // ALLOCATION
  input  logic                                 alloc_valid,
  input  logic [ENTRY_BITS-1:0]                alloc_entry,
  input  logic                                 alloc_phase,
  input  logic [MLID_BITS-1:0]                 alloc_mlid,
  input  logic [SL_BITS-1:0]                   alloc_sl,
  input  logic [PORT_BITS-1:0]                 alloc_port,
  input  logic [CLASS_BITS-1:0]                alloc_class,
  input  logic                                 alloc_pred_valid,   // a cycle after its allocation
  input  logic [ENTRY_BITS-1:0]                alloc_pred,

  // CONFIGURATION
  input  logic [1:0]                           cfg_slice_id,
  input  logic [1:0]                           cfg_quad_id,

  // TABLE WINDOW
  input  logic                                 cfg_tbl_valid,
  input  logic                                 cfg_tbl_write,
  input  logic [MACRO_BITS-1:0]                cfg_tbl_macro,
  input  logic [TABLE_ADDR_BITS-1:0]           cfg_tbl_addr,
  input  logic [WORD_BITS-1:0]                 cfg_tbl_wdata,
  output logic                                 cfg_tbl_ack,
  output logic [WORD_BITS-1:0]                 cfg_tbl_rdata,

  // ENTRY WRITE
  output logic                                 write_valid,
  output logic [ENTRY_BITS-1:0]                write_entry,
  output logic                                 write_phase,
  output logic [CLASS_BITS-1:0]                write_class,
  output logic                                 write_pred_valid,
  output logic [ENTRY_BITS-1:0]                write_pred,
  output logic [QUAD_OUTPUTS-1:0]              write_pending,
  output logic [QUAD_OUTPUTS-1:0][VL_BITS-1:0] write_vl
);

  localparam int MASK_MACROS = 4;
  localparam int MACROS = MASK_MACROS + 1;
  localparam int GROUP_OUTPUTS = QUAD_OUTPUTS / MASK_MACROS;
  localparam int NIBBLE_BITS = 4;

  logic                                 alloc_valid_q;
  logic [ENTRY_BITS-1:0]                alloc_entry_q;
  logic                                 alloc_phase_q;
  logic [MLID_BITS-1:0]                 alloc_mlid_q;
  logic [SL_BITS-1:0]                   alloc_sl_q;
  logic [PORT_BITS-1:0]                 alloc_port_q;
  logic [CLASS_BITS-1:0]                alloc_class_q;
  logic [1:0]                           slice_id_q;
  logic [1:0]                           quad_id_q;

  logic                                 window_wait_q;
  logic                                 window_write_q;
  logic [MACRO_BITS-1:0]                window_macro_q;
  logic [TABLE_ADDR_BITS-1:0]           window_addr_q;
  logic [WORD_BITS-1:0]                 window_wdata_q;
  logic                                 window_go;
  logic                                 window_done_q;
  logic                                 window_read_done;
  logic                                 ack_q;
  logic [WORD_BITS-1:0]                 rdata_q;
  logic                                 rdata_clk;
  logic [WORD_BITS-1:0]                 window_word;

  logic [MACROS-1:0]                    macro_enable;
  logic [MACROS-1:0]                    macro_write;
  logic [MACROS-1:0][TABLE_ADDR_BITS-1:0] macro_addr;
  logic [MACROS-1:0][WORD_BITS-1:0]     macro_data;
  logic [MACROS-1:0][TABLE_ADDR_BITS-1:0] lookup_addr;

  logic                                 in_range;
  logic                                 own_quadrant;
  logic [QUAD_OUTPUTS-1:0]              keep;

  logic                                 look_valid_q;
  logic [ENTRY_BITS-1:0]                look_entry_q;
  logic                                 look_phase_q;
  logic [CLASS_BITS-1:0]                look_class_q;
  logic [NIBBLE_BITS-1:0]               look_nibble_q;
  logic [QUAD_OUTPUTS-1:0]              look_keep_q;
  logic                                 pred_valid_q;
  logic [ENTRY_BITS-1:0]                pred_q;

  // ALLOCATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q <= alloc_entry;
    alloc_phase_q <= alloc_phase;
    alloc_mlid_q <= alloc_mlid;
    alloc_sl_q <= alloc_sl;
    alloc_port_q <= alloc_port;
    alloc_class_q <= alloc_class;
    slice_id_q <= cfg_slice_id;
    quad_id_q <= cfg_quad_id;
  end

  // TABLE WINDOW REGISTERS
  // The command waits while a lookup holds the macros. The front end is stopped during a
  // window access, so the wait never lasts, but a collision then delays the access by a
  // cycle instead of corrupting the lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_wait_q <= 1'b0;
    end else begin
      window_wait_q <= cfg_tbl_valid | (window_wait_q & ~window_go);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_tbl_valid) begin
      window_write_q <= cfg_tbl_write;
      window_macro_q <= cfg_tbl_macro;
      window_addr_q <= cfg_tbl_addr;
      window_wdata_q <= cfg_tbl_wdata;
    end
  end

  assign window_go = window_wait_q & ~alloc_valid_q;

  // MACRO PORTS
  always_comb begin
    for (int k = 0; k < MASK_MACROS; k++) begin
      lookup_addr[k] = alloc_mlid_q[NIBBLE_BITS +: TABLE_ADDR_BITS];
    end
    lookup_addr[MAP_MACRO] = {alloc_port_q, alloc_sl_q};
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic selected;

    assign selected = window_go & (window_macro_q == MACRO_BITS'(k));
    assign macro_enable[k] = alloc_valid_q | selected;
    assign macro_write[k] = selected & window_write_q;
    assign macro_addr[k] = window_go ? window_addr_q : lookup_addr[k];
  end

  for (genvar k = 0; k < MASK_MACROS; k++) begin : g_mask
    mcf_ram_256x64 u_mask_ram (
      .clk    (clk),
      .enable (macro_enable[k]),
      .write  (macro_write[k]),
      .addr   (macro_addr[k]),
      .wdata  (window_wdata_q),
      .rdata  (macro_data[k])
    );
  end

  mcf_ram_256x64 u_map_ram (
    .clk    (clk),
    .enable (macro_enable[MAP_MACRO]),
    .write  (macro_write[MAP_MACRO]),
    .addr   (macro_addr[MAP_MACRO]),
    .wdata  (window_wdata_q),
    .rdata  (macro_data[MAP_MACRO])
  );

  // OUTPUT FILTER
  // Only MLIDs of this slice have a mask, and the ingress port's own output is removed.
  assign in_range = alloc_mlid_q[MLID_BITS-1 -: 4] == MLID_PREFIX;
  assign own_quadrant = quad_id_q == slice_id_q;

  always_comb begin
    for (int i = 0; i < QUAD_OUTPUTS; i++) begin
      keep[i] = in_range & ~(own_quadrant & (alloc_port_q == PORT_BITS'(i)));
    end
  end

  // LOOKUP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
    end else begin
      look_valid_q <= alloc_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    look_entry_q <= alloc_entry_q;
    look_phase_q <= alloc_phase_q;
    look_class_q <= alloc_class_q;
    look_nibble_q <= alloc_mlid_q[NIBBLE_BITS-1:0];
    look_keep_q <= keep;
  end

  // NIBBLE SELECT
  // Macro k holds outputs 4k to 4k+3 of 16 MLIDs; an output whose VL is 8 or more is removed.
  always_comb begin
    for (int o = 0; o < QUAD_OUTPUTS; o++) begin
      write_pending[o] = look_keep_q[o]
                       & macro_data[o / GROUP_OUTPUTS][{look_nibble_q, 2'(o % GROUP_OUTPUTS)}]
                       & ~macro_data[MAP_MACRO][4*o + VL_BITS];
      write_vl[o] = macro_data[MAP_MACRO][4*o +: VL_BITS];
    end
  end

  // PREDECESSOR REGISTERS
  // The predecessor arrives a cycle after its allocation, so its port register lines up with the
  // lookup registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid_q <= 1'b0;
    end else begin
      pred_valid_q <= alloc_pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    pred_q <= alloc_pred;
  end

  assign write_valid = look_valid_q;
  assign write_entry = look_entry_q;
  assign write_phase = look_phase_q;
  assign write_class = look_class_q;
  assign write_pred_valid = pred_valid_q;
  assign write_pred = pred_q;

  // WINDOW RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      window_done_q <= window_go;
      ack_q <= window_done_q;
    end
  end

  always_comb begin
    window_word = '0;
    for (int k = 0; k < MACROS; k++) begin
      if (window_macro_q == MACRO_BITS'(k)) begin
        window_word = window_word | macro_data[k];
      end
    end
  end

  assign window_read_done = window_done_q & ~window_write_q;

  mcf_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (window_read_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= window_word;
  end

  assign cfg_tbl_ack = ack_q;
  assign cfg_tbl_rdata = rdata_q;

  // CHECKS
  window_alone : assert property (@(posedge clk) disable iff (!rst_n) window_wait_q |-> !alloc_valid_q);
  pred_with_lookup : assert property (@(posedge clk) disable iff (!rst_n) pred_valid_q |-> look_valid_q);
  window_one_command : assert property (@(posedge clk) disable iff (!rst_n)
    cfg_tbl_valid |-> !window_wait_q && !window_done_q);
  window_without_allocation : assert property (@(posedge clk) disable iff (!rst_n)
    (cfg_tbl_valid || window_wait_q || window_done_q || ack_q) |-> !alloc_valid);

endmodule
