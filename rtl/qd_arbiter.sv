// Arbiter of one output: takes one requesting entry a cycle, highest class first, then round robin.
module qd_arbiter
  import mcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,            // registered partition reset
  input  logic                                 reset_pin_n,      // partition reset pin, ahead of its register

  // OUTPUT LINK
  input  logic [VLS-1:0]                       credit,
  output logic                                 accept,
  output logic [VL_BITS-1:0]                   accept_vl,
  output logic [ENTRY_BITS-1:0]                accept_entry,

  // ENTRY TABLE COLUMN
  input  logic [ENTRIES-1:0]                   pending,
  input  logic [ENTRIES-1:0][VL_BITS-1:0]      vl,
  input  logic [ENTRIES-1:0][2**CLASS_BITS-1:1] class_at_least,  // bit c: the entry's class is c or more
  output logic [ENTRIES-1:0]                   grant,
  output logic                                 held,

  // RELEASE
  input  logic                                 release_free,     // the holder is released at the input now
  input  logic                                 release_clear     // the holder fires on this edge
);

  localparam int CLASSES = 2**CLASS_BITS;

  logic [VLS-1:0]                  credit_q;
  logic [VLS-1:0]                  spent;
  logic                            held_q;
  logic [ENTRY_BITS-1:0]           pointer_q;
  logic                            accept_q;
  logic [VL_BITS-1:0]              accept_vl_q;
  logic [ENTRY_BITS-1:0]           accept_entry_q;

  logic [ENTRIES-1:0][VLS-1:0]     eligible;
  logic [ENTRIES-1:0]              request;
  logic [CLASSES-1:1]              any_at_least;
  logic [ENTRIES-1:0]              top_request;
  logic [ENTRIES-1:0]              from_pointer;
  logic [ENTRIES-1:0]              wrap_first;
  logic [ENTRIES-1:0]              pointer_first;
  logic                            pointer_any;
  logic                            wrap_any;
  logic                            granted;
  logic [ENTRY_BITS-1:0]           pointer_after;
  logic [ENTRY_BITS-1:0]           wrap_after;
  logic [ENTRY_BITS-1:0]           pointer_next;
  logic [VL_BITS-1:0]              pointer_vl;
  logic [VL_BITS-1:0]              wrap_vl;
  logic [VL_BITS-1:0]              accept_vl_next;
  logic [ENTRY_BITS-1:0]           pointer_entry;
  logic [ENTRY_BITS-1:0]           wrap_entry;
  logic [ENTRY_BITS-1:0]           accept_entry_next;

  // CREDIT REGISTER
  // The link lowers a flag on the edge that samples the accept, so the flag registered on
  // that edge is stale. The accepted VL is masked there, since a partial release can free the
  // output for the next cycle. The mask comes from flops and adds one gate on the pin's path.
  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      spent[v] = accept_q & (accept_vl_q == VL_BITS'(v));
    end
  end

  always_ff @(posedge clk) begin
    credit_q <= credit & ~spent;
  end

  // ELIGIBLE ENTRIES
  // Everything but the credit flags comes early from flops, so each entry's VL is decoded
  // ahead and the credit check is an AND-OR instead of a select chain.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int v = 0; v < VLS; v++) begin
        eligible[e][v] = pending[e] & ~held_q & (vl[e] == VL_BITS'(v));
      end
    end
  end

  // REQUESTS
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request[e] = |(eligible[e] & credit_q);
    end
  end

  // CLASS FILTER
  // An entry is in the top class when it reaches every class level that some request reaches.
  always_comb begin
    for (int c = 1; c < CLASSES; c++) begin
      any_at_least[c] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        any_at_least[c] = any_at_least[c] | (request[e] & class_at_least[e][c]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      top_request[e] = request[e] & &(class_at_least[e] | ~any_at_least);
    end
  end

  assign granted = |request;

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
    .any     (wrap_any)
  );

  assign grant = pointer_any ? pointer_first : wrap_first;

  // ACCEPT
  // VL and next pointer are taken from both candidates in parallel and chosen last.
  always_comb begin
    pointer_after = '0;
    wrap_after = '0;
    pointer_vl = '0;
    wrap_vl = '0;
    pointer_entry = '0;
    wrap_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pointer_first[e]) begin
        pointer_after = pointer_after | ENTRY_BITS'((e + 1) % ENTRIES);
        pointer_vl = pointer_vl | vl[e];
        pointer_entry = pointer_entry | ENTRY_BITS'(e);
      end
      if (wrap_first[e]) begin
        wrap_after = wrap_after | ENTRY_BITS'((e + 1) % ENTRIES);
        wrap_vl = wrap_vl | vl[e];
        wrap_entry = wrap_entry | ENTRY_BITS'(e);
      end
    end
  end

  assign pointer_next = pointer_any ? pointer_after : wrap_after;
  assign accept_vl_next = pointer_any ? pointer_vl : wrap_vl;
  assign accept_entry_next = pointer_any ? pointer_entry : wrap_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      pointer_q <= '0;
      accept_q <= 1'b0;
    end else begin
      held_q <= granted | (held_q & ~release_free & ~release_clear);
      accept_q <= granted & reset_pin_n;
      if (granted) begin
        pointer_q <= pointer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    accept_vl_q <= accept_vl_next;
    accept_entry_q <= accept_entry_next;
  end

  // OUTPUTS
  // An accept is not registered on the edge that takes the reset pin low, because the next
  // edge clears the entry that took it. The qualifier sits ahead of the flop, since the
  // output budget leaves no room for a gate behind it.
  assign accept = accept_q;
  assign accept_vl = accept_vl_q;
  assign accept_entry = accept_entry_q;
  assign held = held_q;

  // CHECKS
  grant_one_hot : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  grant_requested : assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);
  grant_with_credit : assert property (@(posedge clk) disable iff (!rst_n) granted |-> credit_q[accept_vl_next]);
  grant_found : assert property (@(posedge clk) disable iff (!rst_n) granted == wrap_any);
  accept_from_grant : assert property (@(posedge clk) disable iff (!rst_n) accept_q |-> $past(granted));
  grant_when_free : assert property (@(posedge clk) disable iff (!rst_n) granted |-> !held_q);
  entry_of_grant : assert property (@(posedge clk) disable iff (!rst_n)
    granted |-> grant[accept_entry_next]);
  grant_not_spent : assert property (@(posedge clk) disable iff (!rst_n)
    (granted && $past(accept_q)) |-> accept_vl_next != $past(accept_vl_q));

endmodule
