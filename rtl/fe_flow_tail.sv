// Flow of every held entry and the newest entry of each flow, which the next allocation of the flow follows.
module fe_flow_tail
  import mcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ALLOCATION
  input  logic                  alloc_valid,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [MLID_BITS-1:0]  alloc_mlid,
  input  logic [SL_BITS-1:0]    alloc_sl,
  input  logic [PORT_BITS-1:0]  alloc_port,

  // ENTRY RETURN
  input  logic [ENTRIES-1:0]    returned,

  // PREDECESSOR
  output logic                  alloc_pred_valid,
  output logic [ENTRY_BITS-1:0] alloc_pred
);

  localparam int GROUP_BITS = MLID_BITS - 4;           // MLID bits below the slice's prefix
  localparam int KEY_BITS = PORT_BITS + SL_BITS + GROUP_BITS;

  logic [KEY_BITS-1:0]              key;
  logic                             in_range;
  logic [ENTRIES-1:0]               tail_q;            // newest held entry of its flow
  logic [ENTRIES-1:0][KEY_BITS-1:0] flow;
  logic [ENTRIES-1:0]               written;
  logic [ENTRIES-1:0]               match;
  logic                             follows;
  logic [ENTRY_BITS-1:0]            predecessor;

  // FLOW OF THE ALLOCATION
  // An MLID outside the slice's range has an empty mask, so it takes no part in any flow.
  assign key = {alloc_port, alloc_sl, alloc_mlid[GROUP_BITS-1:0]};
  assign in_range = alloc_mlid[MLID_BITS-1 -: 4] == MLID_PREFIX;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = alloc_valid & (alloc_entry == ENTRY_BITS'(e));
      match[e] = tail_q[e] & (flow[e] == key);
    end
  end

  assign follows = alloc_valid & in_range & (|match);

  always_comb begin
    predecessor = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      predecessor = predecessor | ({ENTRY_BITS{match[e]}} & ENTRY_BITS'(e));
    end
  end

  // FLOW ROWS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                row_clk;
    logic [KEY_BITS-1:0] row_flow;

    mcf_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (written[e]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_flow <= key;
    end

    assign flow[e] = row_flow;
  end

  // NEWEST OF EACH FLOW
  // The new entry takes over from the entry that it follows. A returned entry leaves, so a
  // later allocation of its flow follows no one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (alloc_valid & in_range) begin
      tail_q <= (tail_q & ~match & ~returned) | written;
    end else begin
      tail_q <= tail_q & ~returned;
    end
  end

  // PREDECESSOR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pred_valid <= 1'b0;
    end else begin
      alloc_pred_valid <= follows;
    end
  end

  always_ff @(posedge clk) begin
    alloc_pred <= predecessor;
  end

  // ASSERTIONS
  one_tail_per_flow: assert property (
    @(posedge clk) disable iff (!rst_n)
    alloc_valid |-> $onehot0(match)
  );

  new_entry_not_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    alloc_valid |-> (tail_q & written) == '0 && (returned & written) == '0
  );

endmodule
