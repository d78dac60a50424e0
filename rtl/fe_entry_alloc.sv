// Free list and allocation phase of the hold-table entries.
module fe_entry_alloc
  import mcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ALLOCATION
  input  logic                  allocate,
  output logic                  available,
  output logic [ENTRY_BITS-1:0] entry,
  output logic                  phase,        // phase the entry takes with this allocation

  // ENTRY RETURN
  input  logic                  free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,
  output logic [ENTRIES-1:0]    returned      // back on the free list at the next edge
);

  logic [ENTRIES-1:0]    free_q;
  logic [ENTRIES-1:0]    phase_q;
  logic [ENTRIES-1:0]    lowest;
  logic [ENTRIES-1:0]    taken;
  logic                  free_valid_q;
  logic [ENTRY_BITS-1:0] free_entry_q;

  // LOWEST FREE ENTRY
  always_comb begin
    lowest = free_q & (~free_q + ENTRIES'(1));
    available = |free_q;
    entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry | ({ENTRY_BITS{lowest[e]}} & ENTRY_BITS'(e));
    end
    phase = ~|(phase_q & lowest);
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_entry_q <= free_entry;
  end

  // FREE LIST
  always_comb begin
    taken = {ENTRIES{allocate}} & lowest;
    for (int e = 0; e < ENTRIES; e++) begin
      returned[e] = free_valid_q & (free_entry_q == ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      phase_q <= '0;
    end else begin
      free_q <= (free_q & ~taken) | returned;
      phase_q <= phase_q ^ taken;
    end
  end

  // ASSERTIONS
  allocate_only_free_entry: assert property (
    @(posedge clk) disable iff (!rst_n)
    allocate |-> available
  );

  free_only_allocated_entry: assert property (
    @(posedge clk) disable iff (!rst_n)
    free_valid_q |-> (32'(free_entry_q) < ENTRIES) && !free_q[free_entry_q]
  );

endmodule
