// Hold table of the quadrant: per entry and output the pending and accepted bits and the VL.
module qd_entry_table
  import mcf_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,          // registered partition reset
  input  logic                                                 scan_en,

  // LOOKUP WRITE
  input  logic                                                 write_valid,
  input  logic [ENTRY_BITS-1:0]                                write_entry,
  input  logic                                                 write_phase,
  input  logic [CLASS_BITS-1:0]                                write_class,
  input  logic [QUAD_OUTPUTS-1:0]                              write_pending,
  input  logic [QUAD_OUTPUTS-1:0][VL_BITS-1:0]                 write_vl,
  input  logic                                                 write_pred_valid,
  input  logic [ENTRY_BITS-1:0]                                write_pred,

  // ACCEPTS
  input  logic [QUAD_OUTPUTS-1:0][ENTRIES-1:0]                 grant,

  // RELEASES
  input  logic [ENTRIES-1:0]                                   rel_fire,
  input  logic [ENTRIES-1:0]                                   rel_last,
  output logic [ENTRIES-1:0]                                   released,       // release registered at the input
  output logic [QUAD_OUTPUTS-1:0]                              release_free,
  output logic [QUAD_OUTPUTS-1:0]                              release_clear,

  // TABLE
  output logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0]                 pending,
  output logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0]                 requesting,     // pending and not waiting
  output logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0]                 accepted,
  output logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0][VL_BITS-1:0]    vl,
  output logic [ENTRIES-1:0][2**CLASS_BITS-1:1]                class_at_least,
  output logic [ENTRIES-1:0]                                   phase
);

  localparam int WAIT_COPIES = 4;
  localparam int COPY_OUTPUTS = QUAD_OUTPUTS / WAIT_COPIES;

  logic [ENTRIES-1:0]                   last_q;
  logic [ENTRIES-1:0]                   ends;
  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0] grant_row;
  logic [ENTRIES-1:0]                   busy;
  logic [ENTRIES-1:0][WAIT_COPIES-1:0]  waiting;       // one copy per four arbiters
  logic                                 write_waiting;

  // RELEASE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= rel_fire;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= rel_last;
  end

  assign ends = released & last_q;

  // FREED OUTPUTS
  // release_free decodes the release pins against the holders, so each arbiter can clear its
  // held flop on the input edge and accept again in the next cycle. release_clear catches a
  // holder that accepted on that same edge and fires one edge later.
  always_comb begin
    for (int o = 0; o < QUAD_OUTPUTS; o++) begin
      release_free[o] = 1'b0;
      release_clear[o] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        release_free[o] = release_free[o] | (rel_fire[e] & accepted[e][o]);
        release_clear[o] = release_clear[o] | (released[e] & accepted[e][o]);
      end
    end
  end

  // ENTRY ROWS
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int o = 0; o < QUAD_OUTPUTS; o++) begin
        grant_row[e][o] = grant[o][e];
      end
    end
  end

  // ORDER WITHIN A FLOW
  // An entry waits while the entry that it follows still has a pending bit here. Entries of one
  // flow have the same mask, so the outputs take them in the order of allocation. The entry
  // followed was allocated earlier and cannot be freed while it is pending, so its row is
  // never rewritten under a waiting entry. The wait bit is kept in one copy per four arbiters:
  // a single copy, loaded by all sixteen, started the latest path at synthesis.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      busy[e] = |pending[e];
    end
  end

  assign write_waiting = write_pred_valid & busy[write_pred];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                                 row_write;
    logic                                 row_clk;
    logic [QUAD_OUTPUTS-1:0][VL_BITS-1:0] row_vl;
    logic [2**CLASS_BITS-1:1]             row_class_at_least;
    logic [ENTRY_BITS-1:0]                row_pred;

    assign row_write = write_valid & (write_entry == ENTRY_BITS'(e));

    // Pending and accepted bits change at lookup, accept and release.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[e] <= '0;
        accepted[e] <= '0;
        phase[e] <= 1'b0;
      end else if (row_write) begin
        pending[e] <= write_pending;
        accepted[e] <= '0;
        phase[e] <= write_phase;
      end else begin
        pending[e] <= pending[e] & ~grant_row[e] & ~{QUAD_OUTPUTS{ends[e]}};
        accepted[e] <= grant_row[e] | (accepted[e] & ~{QUAD_OUTPUTS{released[e]}});
      end
    end

    // VL and class are written only at lookup, so the row clock runs only then.
    mcf_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_write),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_vl <= write_vl;
      row_pred <= write_pred;
      for (int c = 1; c < 2**CLASS_BITS; c++) begin
        row_class_at_least[c] <= write_class >= CLASS_BITS'(c);
      end
    end

    assign vl[e] = row_vl;
    assign class_at_least[e] = row_class_at_least;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[e] <= '0;
      end else if (row_write) begin
        waiting[e] <= {WAIT_COPIES{write_waiting}};
      end else begin
        waiting[e] <= waiting[e] & {WAIT_COPIES{busy[row_pred]}};
      end
    end

    always_comb begin
      for (int o = 0; o < QUAD_OUTPUTS; o++) begin
        requesting[e][o] = pending[e][o] & ~waiting[e][o / COPY_OUTPUTS];
      end
    end

    // CHECKS
    lookup_into_empty_row : assert property (@(posedge clk) disable iff (!rst_n)
      row_write |-> (pending[e] == '0) && (accepted[e] == '0));
    last_release_done : assert property (@(posedge clk) disable iff (!rst_n)
      ends[e] |-> pending[e] == '0);
    no_grant_while_waiting : assert property (@(posedge clk) disable iff (!rst_n)
      |waiting[e] |-> grant_row[e] == '0);
    wait_copies_equal : assert property (@(posedge clk) disable iff (!rst_n)
      waiting[e] == '0 || waiting[e] == '1);
    follows_another : assert property (@(posedge clk) disable iff (!rst_n)
      row_write && write_pred_valid |-> write_pred != ENTRY_BITS'(e));
  end

  // CHECKS
  last_with_fire : assert property (@(posedge clk) disable iff (!rst_n) (rel_last & ~rel_fire) == '0);

  for (genvar o = 0; o < QUAD_OUTPUTS; o++) begin : g_output_check
    logic [ENTRIES-1:0] holders;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        holders[e] = accepted[e][o];
      end
    end

    one_holder : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(holders));
  end

endmodule
