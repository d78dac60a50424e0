// Directed test of the dispatch: order of kinds, round robin, empty partials and merged releases.
`timescale 1ns/1ps
module tb_top_dispatch;
  import mcf_pkg::*;

  typedef struct {
    int                 entry;
    logic               last;
    logic [OUTPUTS-1:0] mask;
  } dispatch_t;

  logic                                   core_clk = 1'b0;
  logic                                   rst_n = 1'b0;
  logic [ENTRIES-1:0]                     rel_fire = '0;
  logic [ENTRIES-1:0]                     rel_last = '0;
  logic [ENTRIES-1:0][HANDLE_BITS-1:0]    entry_handle;
  logic [ENTRIES-1:0][LENGTH_BITS-1:0]    entry_length;
  logic [ENTRIES-1:0][PORT_BITS-1:0]      entry_port;
  logic [1:0]                             cfg_slice_id = 2'd2;
  logic                                   fire_valid;
  logic [ENTRY_BITS-1:0]                  fire_entry;
  logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0] fire_mask;
  logic                                   free_valid;
  logic [ENTRY_BITS-1:0]                  free_entry;
  logic                                   disp_valid;
  logic                                   disp_last;
  logic [HANDLE_BITS-1:0]                 disp_handle;
  logic [LENGTH_BITS-1:0]                 disp_length;
  logic [INGRESS_BITS-1:0]                disp_ingress;
  logic [OUTPUTS-1:0]                     disp_mask;

  int errors = 0;
  int cycle = 0;
  dispatch_t expected[$];
  int released_at[ENTRIES];

  always #5 core_clk = ~core_clk;

  top_dispatch u_dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .rel_fire     (rel_fire),
    .rel_last     (rel_last),
    .entry_handle (entry_handle),
    .entry_length (entry_length),
    .entry_port   (entry_port),
    .cfg_slice_id (cfg_slice_id),
    .fire_valid   (fire_valid),
    .fire_entry   (fire_entry),
    .fire_mask    (fire_mask),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .disp_valid   (disp_valid),
    .disp_last    (disp_last),
    .disp_handle  (disp_handle),
    .disp_length  (disp_length),
    .disp_ingress (disp_ingress),
    .disp_mask    (disp_mask)
  );

  // QUADRANT MODEL
  // Fired outputs per entry. A readout registered at E(n) returns at E(n+1) what was fired
  // up to E(n) and clears it; outputs fired at E(n+1) stay for the next readout.
  logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0] fired[ENTRIES];
  logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0] fire_next[ENTRIES];
  logic                                   read_valid;
  logic [ENTRY_BITS-1:0]                  read_entry;

  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      fired[e] = '0;
      fire_next[e] = '0;
      released_at[e] = -100;
      entry_handle[e] = HANDLE_BITS'(16'hA000 + e);
      entry_length[e] = LENGTH_BITS'(100 + e);
      entry_port[e] = PORT_BITS'(e % 16);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    read_valid <= fire_valid;
    read_entry <= fire_entry;
    if (read_valid) begin
      fire_mask <= fired[read_entry];
      fired[read_entry] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      fired[e] = fired[e] | fire_next[e];
      fire_next[e] = '0;
    end
  end

  // A readout of an entry is registered no earlier than one edge after its release.
  always @(posedge core_clk) begin
    if (rst_n && fire_valid && (cycle - released_at[fire_entry] < 1)) begin
      $display("ERROR readout of entry %0d at cycle %0d, released at %0d", fire_entry, cycle,
               released_at[fire_entry]);
      errors++;
    end
  end

  // DISPATCH CHECK
  always @(posedge core_clk) begin
    if (rst_n && disp_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected dispatch of handle %h at cycle %0d", disp_handle, cycle);
        errors++;
      end else begin
        dispatch_t want;
        want = expected.pop_front();
        if (disp_handle !== HANDLE_BITS'(16'hA000 + want.entry) || disp_last !== want.last ||
            disp_mask !== want.mask || disp_length !== LENGTH_BITS'(100 + want.entry) ||
            disp_ingress !== INGRESS_BITS'(16 * 2 + (want.entry % 16))) begin
          $display("ERROR dispatch at cycle %0d: handle %h last %b mask %h ingress %0d, expected entry %0d last %b mask %h",
                   cycle, disp_handle, disp_last, disp_mask, disp_ingress, want.entry, want.last, want.mask);
          errors++;
        end
        if (free_valid !== want.last || (want.last && free_entry !== ENTRY_BITS'(want.entry))) begin
          $display("ERROR free at cycle %0d: %b %0d", cycle, free_valid, free_entry);
          errors++;
        end
      end
    end else if (rst_n && free_valid) begin
      $display("ERROR free without a last dispatch at cycle %0d", cycle);
      errors++;
    end
  end

  // HELPERS
  task automatic step(input int count = 1);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // Releases entries in one cycle, as if rel_* were registered on the edge before. The quadrant
  // registers the release one edge later and fires the outputs on the edge after that.
  task automatic release_entries(input int entries[$], input logic lasts[$],
                                 input logic [OUTPUTS-1:0] masks[$]);
    rel_fire = '0;
    rel_last = '0;
    foreach (entries[i]) begin
      rel_fire[entries[i]] = 1'b1;
      rel_last[entries[i]] = lasts[i];
    end
    step();
    rel_fire = '0;
    rel_last = '0;
    foreach (entries[i]) released_at[entries[i]] = cycle - 1;
    foreach (entries[i]) fire_next[entries[i]] = masks[i];
    step();
  endtask

  function automatic dispatch_t make(input int entry, input logic last, input logic [OUTPUTS-1:0] mask);
    dispatch_t d;
    d.entry = entry;
    d.last = last;
    d.mask = mask;
    return d;
  endfunction

  task automatic drain(input string name);
    step(12);
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d dispatches missing", name, expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "FAIL %m: time-out");
  end

  // The reset stages start from random states, so assertions are armed only once the reset
  // has reached every flop.
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  initial begin
    // RESET
    step(3);
    rst_n = 1'b1;
    step(2);

    // ONE LAST RELEASE
    expected.push_back(make(4, 1'b1, 64'h0000_0001_0000_0010));
    release_entries('{4}, '{1'b1}, '{64'h0000_0001_0000_0010});
    drain("single last");

    // LAST BEFORE PARTIAL, ROUND ROBIN WITHIN EACH
    // Pointers start at 0 after reset, the last pointer sits at 5 after entry 4.
    expected.push_back(make(9, 1'b1, 64'h0200));
    expected.push_back(make(2, 1'b1, 64'h0100_0000_0000_0000));
    expected.push_back(make(1, 1'b0, 64'h0000_0000_0003_0000));
    expected.push_back(make(6, 1'b0, 64'h8000_0000_0000_0000));
    release_entries('{1, 2, 6, 9}, '{1'b0, 1'b1, 1'b0, 1'b1},
                    '{64'h0000_0000_0003_0000, 64'h0100_0000_0000_0000, 64'h8000_0000_0000_0000, 64'h0200});
    drain("kinds and round robin");

    // Pointers now: last at 3, partial at 7.
    expected.push_back(make(ENTRIES - 1, 1'b0, 64'h4));
    expected.push_back(make(0, 1'b0, 64'h8));
    expected.push_back(make(3, 1'b0, 64'h10));
    release_entries('{0, 3, ENTRIES - 1}, '{1'b0, 1'b0, 1'b0}, '{64'h8, 64'h10, 64'h4});
    drain("partial pointer wraps");

    // EMPTY PARTIAL
    // Entry 8 fired nothing, so it is not dispatched. Entry 10 still is.
    expected.push_back(make(10, 1'b0, 64'h20));
    release_entries('{8, 10}, '{1'b0, 1'b0}, '{64'h0, 64'h20});
    drain("empty partial");

    // EMPTY LAST
    expected.push_back(make(8, 1'b1, 64'h0));
    release_entries('{8}, '{1'b1}, '{64'h0});
    drain("empty last");

    // PARTIAL WAITING WHEN THE LAST COMES
    // Lasts keep the dispatch busy while entry 12's partial waits, then its last arrives and
    // one last dispatch carries both fires, in its round-robin turn from the pointer at 9.
    expected.push_back(make(9, 1'b1, 64'h1));
    expected.push_back(make(10, 1'b1, 64'h1));
    expected.push_back(make(11, 1'b1, 64'h1));
    expected.push_back(make(12, 1'b1, 64'h0000_0F00_0000_00F0));
    expected.push_back(make(13, 1'b1, 64'h1));
    release_entries('{9, 10, 11, 12, 13}, '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1},
                    '{64'h1, 64'h1, 64'h1, 64'h0000_0000_0000_00F0, 64'h1});
    release_entries('{12}, '{1'b1}, '{64'h0000_0F00_0000_0000});
    drain("partial merged into last");

    // BACK-TO-BACK RELEASES OF ONE ENTRY
    // A partial then a last two cycles apart: two dispatches, the last one after the partial.
    expected.push_back(make(14, 1'b0, 64'h100));
    expected.push_back(make(14, 1'b1, 64'h200));
    release_entries('{14}, '{1'b0}, '{64'h100});
    release_entries('{14}, '{1'b1}, '{64'h200});
    drain("partial then last");

    // EVERY ENTRY AT ONCE
    // One dispatch a cycle, lasts first. Both pointers sit at 15 after entry 14.
    begin
      int entries[$];
      int e;
      logic lasts[$];
      logic [OUTPUTS-1:0] masks[$];
      for (int i = 0; i < ENTRIES; i++) begin
        entries.push_back(i);
        lasts.push_back(i % 2 == 0);
        masks.push_back(OUTPUTS'(1) << i);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        e = (15 + i) % ENTRIES;
        if (e % 2 == 0) expected.push_back(make(e, 1'b1, OUTPUTS'(1) << e));
      end
      for (int i = 0; i < ENTRIES; i++) begin
        e = (15 + i) % ENTRIES;
        if (e % 2 == 1) expected.push_back(make(e, 1'b0, OUTPUTS'(1) << e));
      end
      release_entries(entries, lasts, masks);
      step(ENTRIES);
      drain("every entry");
    end

    // RESET IN THE MIDDLE
    // Pending entries are dropped and disp_valid is 0 from the edge where the reset acts.
    release_entries('{5, 7, 11}, '{1'b1, 1'b1, 1'b1}, '{64'h1, 64'h2, 64'h4});
    rst_n = 1'b0;
    #0;
    if (disp_valid !== 1'b0) begin
      $display("ERROR disp_valid during reset");
      errors++;
    end
    step(3);
    rst_n = 1'b1;
    step(15);

    if (errors == 0) begin
      $display("PASS tb_top_dispatch");
    end else begin
      $fatal(1, "FAIL tb_top_dispatch: %0d errors", errors);
    end
    $finish;
  end

endmodule
