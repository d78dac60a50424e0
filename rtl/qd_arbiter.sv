// Arbiter of one output: takes one requesting entry a cycle, highest class first, then round robin.
module qd_arbiter
  import mcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,            // registered partition reset

  // OUTPUT LINK
  input  logic [VLS-1:0]                       credit,
  output logic                                 accept,
  output logic [VL_BITS-1:0]                   accept_vl,

  // ENTRY TABLE COLUMN
  input  logic [ENTRIES-1:0]                   pending,
  input  logic [ENTRIES-1:0][VL_BITS-1:0]      vl,
  input  logic [ENTRIES-1:0][2**CLASS_BITS-1:0] class_hot,       // one-hot class of each entry
  output logic [ENTRIES-1:0]                   grant,
  output logic                                 held,

  // RELEASE
  input  logic                                 release_free,     // the holder is released at the input now
  input  logic                                 release_clear     // the holder fires on this edge
);

  localparam int CLASSES = 2**CLASS_BITS;

  logic [VLS-1:0]                  credit_q;
  logic                            held_q;
  logic [ENTRY_BITS-1:0]           pointer_q;
  logic                            accept_q;
  logic [VL_BITS-1:0]              accept_vl_q;

  logic [ENTRIES-1:0]              request;
  logic [CLASSES-1:0][ENTRIES-1:0] class_request;
  logic [CLASSES-1:0]              class_any;
  logic [ENTRIES-1:0]              top_request;
  logic [ENTRIES-1:0]              from_pointer;
  logic [ENTRIES-1:0]              wrap_first;
  logic [ENTRIES-1:0]              pointer_first;
  logic                            pointer_any;
  logic                            granted;
  logic [ENTRY_BITS-1:0]           pointer_next;
  logic [VL_BITS-1:0]              accept_vl_next;

  // CREDIT REGISTER
  always_ff @(posedge clk) begin
    credit_q <= credit;
  end

  // REQUESTS
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request[e] = pending[e] & credit_q[vl[e]] & ~held_q;
    end
  end

  // CLASS FILTER
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        class_request[c][e] = request[e] & class_hot[e][c];
      end
      class_any[c] = |class_request[c];
    end
  end

  always_comb begin
    top_request = class_request[0];
    for (int c = 1; c < CLASSES; c++) begin
      if (class_any[c]) begin
        top_request = class_request[c];
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      from_pointer[e] = ENTRY_BITS'(e) >= pointer_q;
    end
  end

  qd_first_one #(.WIDTH(ENTRIES)) u_pointer_first (
    .request (top_request & from_pointer),
    .first   (pointer_first),
    .any     (pointer_any)
  );

  qd_first_one #(.WIDTH(ENTRIES)) u_wrap_first (
    .request (top_request),
    .first   (wrap_first),
    .any     (granted)
  );

  assign grant = pointer_any ? pointer_first : wrap_first;

  // ACCEPT
  always_comb begin
    pointer_next = '0;
    accept_vl_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (grant[e]) begin
        pointer_next = pointer_next | ENTRY_BITS'((e + 1) % ENTRIES);
        accept_vl_next = accept_vl_next | vl[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      pointer_q <= '0;
      accept_q <= 1'b0;
    end else begin
      held_q <= granted | (held_q & ~release_free & ~release_clear);
      accept_q <= granted;
      if (granted) begin
        pointer_q <= pointer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    accept_vl_q <= accept_vl_next;
  end

  // OUTPUTS
  // The accept flop is gated by the registered reset, so no accept reaches the link on the
  // edge where the reset first acts and the entry that took it is cleared.
  assign accept = accept_q & rst_n;
  assign accept_vl = accept_vl_q;
  assign held = held_q;

  // CHECKS
  grant_one_hot : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  grant_requested : assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);
  grant_with_credit : assert property (@(posedge clk) disable iff (!rst_n) granted |-> credit_q[accept_vl_next]);
  grant_when_free : assert property (@(posedge clk) disable iff (!rst_n) granted |-> !held_q);

endmodule
