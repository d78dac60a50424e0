// Release decision of the hold table from the status of the four quadrants.
module top_combine
  import mcf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // ALLOCATION
  input  logic                                      alloc_valid,
  input  logic [ENTRY_BITS-1:0]                     alloc_entry,
  input  logic                                      alloc_phase,
  input  logic [PORT_BITS-1:0]                      alloc_port,
  input  logic [HANDLE_BITS-1:0]                    alloc_handle,
  input  logic [LENGTH_BITS-1:0]                    alloc_length,

  // STATUS
  input  logic [QUADRANTS-1:0][ENTRIES-1:0]         stat_done,
  input  logic [QUADRANTS-1:0][ENTRIES-1:0]         stat_held,
  input  logic [QUADRANTS-1:0][ENTRIES-1:0]         stat_phase,

  // RELEASE
  output logic [ENTRIES-1:0]                        rel_fire,
  output logic [ENTRIES-1:0]                        rel_last,

  // DESCRIPTOR FIELDS
  output logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle,
  output logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length,
  output logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port,

  // CONFIGURATION AND COUNTS
  input  logic [HOLD_BITS-1:0]                      cfg_hold_time,
  output logic                                      count_alloc,
  output logic [$clog2(ENTRIES+1)-1:0]              count_partial
);

  localparam int IGNORE_CYCLES = 5;                 // held status is stale this long after a release
  localparam int IGNORE_BITS = 3;
  localparam int COUNT_BITS = $clog2(ENTRIES+1);

  logic                                  alloc_valid_q;
  logic [ENTRY_BITS-1:0]                 alloc_entry_q;
  logic                                  alloc_phase_q;
  logic [PORT_BITS-1:0]                  alloc_port_q;
  logic [HANDLE_BITS-1:0]                alloc_handle_q;
  logic [LENGTH_BITS-1:0]                alloc_length_q;
  logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_done_q;
  logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_held_q;
  logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_phase_q;
  logic [HOLD_BITS-1:0]                  hold_reload;
  logic [ENTRIES-1:0]                    active;
  logic [ENTRIES-1:0]                    running;
  logic [ENTRIES-1:0]                    release_last;
  logic [ENTRIES-1:0]                    release_partial;
  logic [ENTRIES-1:0]                    partial_vector;
  logic [COUNT_BITS-1:0]                 partial_sum;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_entry_q <= alloc_entry;
    alloc_phase_q <= alloc_phase;
    alloc_port_q <= alloc_port;
    alloc_handle_q <= alloc_handle;
    alloc_length_q <= alloc_length;
    stat_done_q <= stat_done;
    stat_held_q <= stat_held;
    stat_phase_q <= stat_phase;
  end

  // TIMER RELOAD
  // The timer counts down to zero, so it is loaded with the hold time minus one.
  always_ff @(posedge core_clk) begin
    hold_reload <= cfg_hold_time - HOLD_BITS'(1);
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic                      load;
    logic                      entry_clk;
    logic                      phase;
    logic [HANDLE_BITS-1:0]    handle;
    logic [LENGTH_BITS-1:0]    length;
    logic [PORT_BITS-1:0]      port;
    logic [QUADRANTS-1:0]      quad_match;
    logic [QUADRANTS-1:0]      quad_done;
    logic [QUADRANTS-1:0]      quad_held;
    logic                      all_done;
    logic                      any_held;
    logic                      expired;
    logic                      start;
    logic [HOLD_BITS-1:0]      timer;
    logic [IGNORE_BITS-1:0]    ignore;

    assign load = alloc_valid_q && (alloc_entry_q == ENTRY_BITS'(e));

    // Descriptor fields, loaded only at allocation behind one clock gate per entry
    mcf_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      phase <= alloc_phase_q;
      handle <= alloc_handle_q;
      length <= alloc_length_q;
      port <= alloc_port_q;
    end

    assign entry_handle[e] = handle;
    assign entry_length[e] = length;
    assign entry_port[e] = port;

    // Status of this allocation
    for (genvar q = 0; q < QUADRANTS; q++) begin : g_quad
      assign quad_match[q] = (stat_phase_q[q][e] == phase);
      assign quad_done[q] = quad_match[q] && stat_done_q[q][e];
      assign quad_held[q] = quad_match[q] && stat_held_q[q][e];
    end

    assign all_done = &quad_done;
    assign any_held = (|quad_held) && (ignore == '0);
    assign expired = running[e] && (timer == '0);
    assign start = active[e] && !running[e] && any_held;

    // Release decision
    assign release_last[e] = active[e] && all_done;
    assign release_partial[e] = active[e] && expired && any_held && !all_done;

    // Active state
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        active[e] <= 1'b0;
      end else if (load) begin
        active[e] <= 1'b1;
      end else if (release_last[e]) begin
        active[e] <= 1'b0;
      end
    end

    // Hold timer
    // It starts at the first accept seen, restarts at a partial release, and stops when it
    // expires with nothing held.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        running[e] <= 1'b0;
      end else if (load || release_last[e]) begin
        running[e] <= 1'b0;
      end else if (release_partial[e] || start) begin
        running[e] <= 1'b1;
      end else if (expired) begin
        running[e] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (release_partial[e] || start) begin
        timer <= hold_reload;
      end else if (running[e]) begin
        timer <= timer - HOLD_BITS'(1);
      end
    end

    // Held status mask after a release
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ignore <= '0;
      end else if (release_last[e] || release_partial[e]) begin
        ignore <= IGNORE_BITS'(IGNORE_CYCLES);
      end else if (ignore != '0) begin
        ignore <= ignore - IGNORE_BITS'(1);
      end
    end

  end

  // RELEASE REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rel_fire <= '0;
      rel_last <= '0;
    end else begin
      rel_fire <= release_last | release_partial;
      rel_last <= release_last;
    end
  end

  // COUNTS
  assign partial_vector = rel_fire & ~rel_last;

  always_comb begin
    partial_sum = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      partial_sum = partial_sum + COUNT_BITS'(partial_vector[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_partial <= '0;
    end else begin
      count_partial <= partial_sum;
    end
  end

  assign count_alloc = alloc_valid_q;

  // ASSERTIONS
  a_last_with_fire: assert property (@(posedge core_clk) disable iff (!rst_n)
    (rel_last & ~rel_fire) == '0);

  a_alloc_in_range: assert property (@(posedge core_clk) disable iff (!rst_n)
    alloc_valid_q |-> (32'(alloc_entry_q) < ENTRIES));

  a_alloc_inactive: assert property (@(posedge core_clk) disable iff (!rst_n)
    alloc_valid_q |-> !active[alloc_entry_q]);

  a_partial_running: assert property (@(posedge core_clk) disable iff (!rst_n)
    (release_partial & ~running) == '0);

endmodule
