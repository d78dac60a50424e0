// Dispatch of released entries, one a cycle, with the fired-mask readout and entry return.
module top_dispatch
  import mcf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      rst_n,

  // RELEASE
  input  logic [ENTRIES-1:0]                        rel_fire,
  input  logic [ENTRIES-1:0]                        rel_last,

  // ALLOCATION
  input  logic                                      alloc_valid,
  input  logic [ENTRY_BITS-1:0]                     alloc_entry,
  input  logic                                      alloc_pred_valid,   // a cycle after its allocation
  input  logic [ENTRY_BITS-1:0]                     alloc_pred,

  // DESCRIPTOR FIELDS
  input  logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle,
  input  logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length,
  input  logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port,
  input  logic [1:0]                                cfg_slice_id,

  // FIRED MASK READOUT
  output logic                                      fire_valid,
  output logic [ENTRY_BITS-1:0]                     fire_entry,
  input  logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0]    fire_mask,

  // ENTRY RETURN
  output logic                                      free_valid,
  output logic [ENTRY_BITS-1:0]                     free_entry,

  // DISPATCH
  output logic                                      disp_valid,
  output logic                                      disp_last,
  output logic [HANDLE_BITS-1:0]                    disp_handle,
  output logic [LENGTH_BITS-1:0]                    disp_length,
  output logic [INGRESS_BITS-1:0]                   disp_ingress,
  output logic [ENTRY_BITS-1:0]                     disp_entry,
  output logic [OUTPUTS-1:0]                        disp_mask
);

  logic [ENTRIES-1:0]                    pending;
  logic [ENTRIES-1:0]                    pending_last;
  logic [ENTRIES-1:0]                    waiting;
  logic [ENTRIES-1:0]                    waiting_last;
  logic [ENTRY_BITS-1:0]                 last_pointer;
  logic [ENTRY_BITS-1:0]                 partial_pointer;
  logic [ENTRIES-1:0]                    request;
  logic                                  alloc_valid_q;
  logic [ENTRY_BITS-1:0]                 alloc_entry_q;
  logic [ENTRIES-1:0]                    finished;
  logic [ENTRIES-1:0]                    pred_valid;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    pred;
  logic [ENTRIES-1:0]                    blocked;
  logic [ENTRIES-1:0]                    follower_valid;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    follower;
  logic                                  keep_pred;
  logic [ENTRIES-1:0]                    allocated;
  logic [ENTRIES-1:0]                    forced;
  logic [ENTRIES-1:0]                    forced_request;
  logic [ENTRIES-1:0]                    last_read;
  logic [3:0]                            tick_count;
  logic                                  tick;
  logic [ENTRIES-1:0][1:0]               age;
  logic [ENTRIES-1:0]                    aged;
  logic [ENTRIES-1:0]                    aged_request;
  logic [ENTRIES-1:0]                    last_request;
  logic [ENTRIES-1:0]                    partial_request;
  logic                                  choose_partial;
  logic                                  last_kind;
  logic [ENTRY_BITS-1:0]                 pointer;
  logic [ENTRIES-1:0]                    upper;
  logic [ENTRIES-1:0]                    candidate;
  logic                                  choose_valid;
  logic                                  choose_last;
  logic [ENTRY_BITS-1:0]                 choose_entry;
  logic [ENTRIES-1:0]                    choose_mask;
  logic                                  fire_last;
  logic                                  wait_valid;
  logic                                  wait_last;
  logic [ENTRY_BITS-1:0]                 wait_entry;
  logic                                  mask_valid;
  logic                                  mask_last;
  logic [ENTRY_BITS-1:0]                 mask_entry;
  logic                                  out_valid;
  logic                                  out_last;
  logic [ENTRY_BITS-1:0]                 out_entry;
  logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0] fire_mask_q;
  logic                                  disp_valid_q;
  logic                                  disp_last_q;
  logic [HANDLE_BITS-1:0]                out_handle;
  logic [LENGTH_BITS-1:0]                out_length;
  logic [PORT_BITS-1:0]                  out_port;

  // CHOICE
  // Releases registered on the last edge join the waiting entries at once, so the readout
  // goes out one edge after the release, the earliest that sees every output it fired.
  // An entry waits while its flow's predecessor has a release waiting, and that predecessor then
  // goes first. Aged partial releases go next, then last releases, then partial ones. Forced
  // and aged releases share the partial pointer, last releases have their own.
  assign waiting = pending | rel_fire;
  assign waiting_last = pending_last | rel_last;

  // An entry is followed by at most one entry of its flow, so the top keeps the follower of each
  // entry as well as the predecessor, and a forced release needs a select, not a search.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      blocked[e] = pred_valid[e] & waiting[pred[e]] & waiting[e];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      forced[e] = follower_valid[e] & blocked[follower[e]];
    end
  end

  assign forced_request = waiting & forced & ~blocked;
  assign aged_request = waiting & ~waiting_last & aged & ~blocked;
  assign last_request = waiting & waiting_last & ~blocked;
  assign partial_request = waiting & ~waiting_last & ~blocked;

  always_comb begin
    choose_partial = |(forced_request | aged_request);
    last_kind = !choose_partial && (|last_request);
    if (|forced_request) begin
      request = forced_request;
    end else if (choose_partial) begin
      request = aged_request;
    end else if (last_kind) begin
      request = last_request;
    end else begin
      request = partial_request;
    end
    pointer = last_kind ? last_pointer : partial_pointer;
    choose_valid = |request;

    for (int e = 0; e < ENTRIES; e++) begin
      upper[e] = request[e] && (32'(e) >= 32'(pointer));
    end

    candidate = (|upper) ? upper : request;

    choose_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidate[e]) begin
        choose_entry = ENTRY_BITS'(e);
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      choose_mask[e] = choose_valid && (choose_entry == ENTRY_BITS'(e));
    end

    // A forced release can be a last one.
    choose_last = |(choose_mask & waiting_last);
  end

  // RELEASED ENTRIES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
      pending_last <= '0;
    end else begin
      pending <= waiting & ~choose_mask;
      pending_last <= waiting_last & ~choose_mask;
    end
  end

  // The pointer may step to ENTRIES, which matches no entry and so starts again from entry 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_pointer <= '0;
      partial_pointer <= '0;
    end else if (choose_valid && last_kind) begin
      last_pointer <= choose_entry + ENTRY_BITS'(1);
    end else if (choose_valid) begin
      partial_pointer <= choose_entry + ENTRY_BITS'(1);
    end
  end

  // PARTIAL AGE
  // A waiting partial release counts ticks of a free-running 16-cycle counter and is aged at the
  // third, 33 to 48 cycles after it joined. Last releases alone would let it wait without bound.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign tick = tick_count == 4'd15;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || !pending[e] || pending_last[e] || choose_mask[e]) begin
        age[e] <= '0;
      end else if (tick && age[e] != 2'd3) begin
        age[e] <= age[e] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      aged[e] = age[e] == 2'd3;
    end
  end

  // FLOW PREDECESSORS
  // alloc_pred comes a cycle after its allocation. A predecessor whose last release has already
  // been taken is not kept, since its entry can be allocated again to a newer descriptor. The
  // taken last releases are read from the readout registers, a cycle late, to keep the choice
  // off these paths: one taken in the cycle of the allocation is dropped on the next edge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_entry_q <= alloc_entry;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      last_read[e] = fire_valid && fire_last && (fire_entry == ENTRY_BITS'(e));
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocated[e] = alloc_valid_q && (alloc_entry_q == ENTRY_BITS'(e));
    end
  end

  assign keep_pred = alloc_pred_valid && !finished[alloc_pred] && !last_read[alloc_pred];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finished <= '1;
    end else begin
      finished <= (finished | last_read) & ~allocated;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pred_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocated[e]) begin
          pred_valid[e] <= keep_pred;
        end else if (fire_valid && fire_last && fire_entry == pred[e]) begin
          pred_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocated[e]) begin
        pred[e] <= alloc_pred;
      end
    end
  end

  // The follower is dropped with the entry's last release or the follower's next allocation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      follower_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid_q && keep_pred && alloc_pred == ENTRY_BITS'(e)) begin
          follower_valid[e] <= 1'b1;
        end else if (last_read[e] || (alloc_valid_q && alloc_entry_q == follower[e])) begin
          follower_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid_q && keep_pred && alloc_pred == ENTRY_BITS'(e)) begin
        follower[e] <= alloc_entry_q;
      end
    end
  end

  // READOUT PIPELINE
  // The readout is registered at the quadrant's input one edge after fire_valid, and the mask
  // comes back registered one edge later and again at the top's input.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fire_valid <= 1'b0;
      wait_valid <= 1'b0;
      mask_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fire_valid <= choose_valid;
      wait_valid <= fire_valid;
      mask_valid <= wait_valid;
      out_valid <= mask_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fire_entry <= choose_entry;
    fire_last <= choose_last;
    wait_entry <= fire_entry;
    wait_last <= fire_last;
    mask_entry <= wait_entry;
    mask_last <= wait_last;
    out_entry <= mask_entry;
    out_last <= mask_last;
    fire_mask_q <= fire_mask;
  end

  // DISPATCH REGISTERS
  // The descriptor fields are read here, before the free, and the front end can reuse the
  // entry only after the free.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      disp_last_q <= 1'b0;
    end else begin
      disp_valid_q <= out_valid && (out_last || (fire_mask_q != '0));
      disp_last_q <= out_valid && out_last;
    end
  end

  // Entry numbers past ENTRIES never occur, and they read as 0 here rather than as undefined.
  always_comb begin
    out_handle = '0;
    out_length = '0;
    out_port = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (out_entry == ENTRY_BITS'(e)) begin
        out_handle = entry_handle[e];
        out_length = entry_length[e];
        out_port = entry_port[e];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    disp_handle <= out_handle;
    disp_length <= out_length;
    disp_ingress <= {cfg_slice_id, out_port};
    disp_entry <= out_entry;
    disp_mask <= fire_mask_q;
    free_entry <= out_entry;
  end

  // No dispatch is seen on the edge where the reset first acts.
  assign disp_valid = disp_valid_q && rst_n;
  assign disp_last = disp_last_q;
  assign free_valid = disp_last_q;

  // ASSERTIONS
  a_second_last: assert property (@(posedge core_clk) disable iff (!rst_n)
    (rel_last & pending_last) == '0);

  a_release_in_flight: assert property (@(posedge core_clk) disable iff (!rst_n)
    (fire_valid && fire_last) |-> !rel_fire[fire_entry]);

  a_release_waiting: assert property (@(posedge core_clk) disable iff (!rst_n)
    (wait_valid && wait_last) |-> !rel_fire[wait_entry]);

  a_release_masked: assert property (@(posedge core_clk) disable iff (!rst_n)
    (mask_valid && mask_last) |-> !rel_fire[mask_entry]);

  a_release_leaving: assert property (@(posedge core_clk) disable iff (!rst_n)
    (out_valid && out_last) |-> !rel_fire[out_entry]);

  a_partial_not_empty: assert property (@(posedge core_clk) disable iff (!rst_n)
    (disp_valid_q && !disp_last_q) |-> (disp_mask != '0));

  a_not_own_predecessor: assert property (@(posedge core_clk) disable iff (!rst_n)
    (alloc_valid_q && alloc_pred_valid) |-> alloc_pred != alloc_entry_q);

  a_one_follower: assert property (@(posedge core_clk) disable iff (!rst_n)
    (alloc_valid_q && keep_pred) |-> !follower_valid[alloc_pred]);

  a_forced_waiting: assert property (@(posedge core_clk) disable iff (!rst_n)
    forced == (forced & waiting));

  a_blocked_not_taken: assert property (@(posedge core_clk) disable iff (!rst_n)
    (choose_mask & blocked) == '0);

  a_free_with_last: assert property (@(posedge core_clk) disable iff (!rst_n)
    free_valid |-> disp_valid_q);

endmodule
