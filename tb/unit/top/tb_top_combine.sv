// Directed test of the release combine: phases, timers, the held mask and last-wins.
`timescale 1ns/1ps
module tb_top_combine;
  import mcf_pkg::*;

  logic                                  core_clk = 1'b0;
  logic                                  rst_n = 1'b0;
  logic                                  alloc_valid = 1'b0;
  logic [ENTRY_BITS-1:0]                 alloc_entry = '0;
  logic                                  alloc_phase = 1'b0;
  logic [PORT_BITS-1:0]                  alloc_port = '0;
  logic [HANDLE_BITS-1:0]                alloc_handle = '0;
  logic [LENGTH_BITS-1:0]                alloc_length = '0;
  logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_done = '0;
  logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_held = '0;
  logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_phase = '0;
  logic [ENTRIES-1:0]                    rel_fire;
  logic [ENTRIES-1:0]                    rel_last;
  logic [ENTRIES-1:0][HANDLE_BITS-1:0]   entry_handle;
  logic [ENTRIES-1:0][LENGTH_BITS-1:0]   entry_length;
  logic [ENTRIES-1:0][PORT_BITS-1:0]     entry_port;
  logic [HOLD_BITS-1:0]                  cfg_hold_time = 8'd8;
  logic                                  count_alloc;
  logic [$clog2(ENTRIES+1)-1:0]          count_partial;

  int errors = 0;
  int cycle = 0;
  int partials = 0;
  int partials_seen = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle > 4) begin
      partials <= partials + int'(count_partial);
      partials_seen <= partials_seen + $countones(rel_fire & ~rel_last);
    end
  end

  top_combine u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_phase   (alloc_phase),
    .alloc_port    (alloc_port),
    .alloc_handle  (alloc_handle),
    .alloc_length  (alloc_length),
    .stat_done     (stat_done),
    .stat_held     (stat_held),
    .stat_phase    (stat_phase),
    .rel_fire      (rel_fire),
    .rel_last      (rel_last),
    .entry_handle  (entry_handle),
    .entry_length  (entry_length),
    .entry_port    (entry_port),
    .cfg_hold_time (cfg_hold_time),
    .count_alloc   (count_alloc),
    .count_partial (count_partial)
  );

  // HELPERS
  // Inputs change just after an edge, outputs are read just before the next one.
  task automatic step(input int count = 1);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic expect_release(input string name, input logic [ENTRIES-1:0] fire,
                                input logic [ENTRIES-1:0] last);
    if (rel_fire !== fire || rel_last !== last) begin
      $display("ERROR %s: cycle %0d rel_fire %h rel_last %h, expected %h %h",
               name, cycle, rel_fire, rel_last, fire, last);
      errors++;
    end
  endtask

  task automatic allocate(input int entry, input logic phase, input int handle);
    alloc_valid = 1'b1;
    alloc_entry = ENTRY_BITS'(entry);
    alloc_phase = phase;
    alloc_handle = HANDLE_BITS'(handle);
    alloc_length = LENGTH_BITS'(handle + 1);
    alloc_port = PORT_BITS'(entry);
    step();
    alloc_valid = 1'b0;
  endtask

  task automatic set_status(input int entry, input int quad, input logic done,
                            input logic held, input logic phase);
    stat_done[quad][entry] = done;
    stat_held[quad][entry] = held;
    stat_phase[quad][entry] = phase;
  endtask

  // Watches rel_fire for a given entry over a number of cycles and returns the first cycle.
  task automatic wait_release(input int entry, input int limit, output int at, output logic last);
    at = -1;
    last = 1'b0;
    for (int i = 0; i < limit; i++) begin
      step();
      if (rel_fire[entry]) begin
        at = i + 1;
        last = rel_last[entry];
        return;
      end
    end
  endtask

  int at;
  logic last;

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
    step();
    expect_release("after reset", '0, '0);

    // ALLOCATION AND FIELDS
    allocate(3, 1'b1, 16'h1234);
    step();
    if (entry_handle[3] !== 16'h1234 || entry_length[3] !== 13'h1235 || entry_port[3] !== 4'd3) begin
      $display("ERROR fields of entry 3: %h %h %h", entry_handle[3], entry_length[3], entry_port[3]);
      errors++;
    end

    // PHASE MISMATCH
    // Done from all quadrants, but for the previous allocation.
    for (int q = 0; q < QUADRANTS; q++) set_status(3, q, 1'b1, 1'b1, 1'b0);
    step(12);
    expect_release("phase mismatch", '0, '0);

    // LAST RELEASE
    // Status registered on the next edge and the release on the one after.
    for (int q = 0; q < 3; q++) set_status(3, q, 1'b1, 1'b0, 1'b1);
    step(4);
    expect_release("three quadrants done", '0, '0);
    set_status(3, 3, 1'b1, 1'b0, 1'b1);
    step(1);
    expect_release("last, status registered", '0, '0);
    step(1);
    expect_release("last release", ENTRIES'(1) << 3, ENTRIES'(1) << 3);
    step(1);
    expect_release("last release is a pulse", '0, '0);
    step(10);
    expect_release("inactive entry stays quiet", '0, '0);

    // TIMER EXPIRY
    // Held from edge k: start decided at k+1, partial registered at k+1+HOLD_TIME.
    allocate(5, 1'b1, 16'h0505);
    for (int q = 0; q < QUADRANTS; q++) set_status(5, q, 1'b0, 1'b0, 1'b1);
    step(3);
    set_status(5, 1, 1'b0, 1'b1, 1'b1);
    wait_release(5, 40, at, last);
    if (at != 2 + 8 || last) begin
      $display("ERROR first partial of entry 5 at %0d last %b, expected 10 partial", at, last);
      errors++;
    end

    // The timer restarts at the partial release and held stays 1.
    wait_release(5, 40, at, last);
    if (at != 8 || last) begin
      $display("ERROR second partial of entry 5 at %0d last %b, expected 8", at, last);
      errors++;
    end

    // Nothing held at expiry: the timer stops.
    set_status(5, 1, 1'b0, 1'b0, 1'b1);
    wait_release(5, 30, at, last);
    if (at != -1) begin
      $display("ERROR entry 5 released at %0d with nothing held", at);
      errors++;
    end

    // A new accept starts it again.
    set_status(5, 2, 1'b0, 1'b1, 1'b1);
    wait_release(5, 40, at, last);
    if (at != 2 + 8 || last) begin
      $display("ERROR restarted partial of entry 5 at %0d, expected 10", at);
      errors++;
    end

    // LAST WINS
    // Done arrives so that the decision meets the next expiry.
    step(5);
    for (int q = 0; q < QUADRANTS; q++) stat_done[q][5] = 1'b1;
    step(2);
    expect_release("last wins over partial", ENTRIES'(1) << 5, ENTRIES'(1) << 5);

    // SEVERAL ENTRIES IN ONE CYCLE
    allocate(0, 1'b1, 16'h0000);
    allocate(7, 1'b1, 16'h0007);
    allocate(ENTRIES - 1, 1'b1, 16'h00FF);
    step();
    for (int q = 0; q < QUADRANTS; q++) begin
      set_status(0, q, 1'b1, 1'b0, 1'b1);
      set_status(7, q, 1'b1, 1'b1, 1'b1);
      set_status(ENTRIES - 1, q, 1'b1, 1'b0, 1'b1);
    end
    step(2);
    expect_release("three at once", ENTRIES'(1) | (ENTRIES'(1) << 7) | (ENTRIES'(1) << (ENTRIES - 1)),
                   ENTRIES'(1) | (ENTRIES'(1) << 7) | (ENTRIES'(1) << (ENTRIES - 1)));

    // REUSE WITH THE NEXT PHASE
    // Entry 3 comes back with phase 0, while its old status of phase 1 still says done.
    allocate(3, 1'b0, 16'h3333);
    step(6);
    expect_release("stale done of the old phase", '0, '0);
    for (int q = 0; q < QUADRANTS; q++) set_status(3, q, 1'b1, 1'b0, 1'b0);
    step(2);
    expect_release("reuse released on its own phase", ENTRIES'(1) << 3, ENTRIES'(1) << 3);

    // HELD MASK AFTER A RELEASE
    // With a hold time of 3, set below the register's minimum, the stale held status in the
    // five cycles after a partial would start a second one at once.
    cfg_hold_time = 8'd3;
    step(2);
    allocate(9, 1'b1, 16'h0909);
    for (int q = 0; q < QUADRANTS; q++) set_status(9, q, 1'b0, 1'b0, 1'b1);
    set_status(9, 0, 1'b0, 1'b1, 1'b1);
    wait_release(9, 20, at, last);
    if (at != 2 + 3) begin
      $display("ERROR short partial of entry 9 at %0d, expected 5", at);
      errors++;
    end
    // Expiry 3 cycles later falls inside the mask: the timer stops, then held restarts it
    // when the mask ends after 5 cycles, and it expires 3 cycles after that.
    wait_release(9, 20, at, last);
    if (at != 5 + 1 + 3) begin
      $display("ERROR partial after the mask of entry 9 at %0d, expected 9", at);
      errors++;
    end
    cfg_hold_time = 8'd8;

    // COUNTS
    step(3);
    if (partials != partials_seen || partials < 5) begin
      $display("ERROR partial count %0d, seen %0d", partials, partials_seen);
      errors++;
    end

    // RESET IN THE MIDDLE
    // An entry held at reset is inactive after it.
    allocate(11, 1'b1, 16'h0B0B);
    for (int q = 0; q < QUADRANTS; q++) set_status(11, q, 1'b0, 1'b1, 1'b1);
    step(4);
    rst_n = 1'b0;
    step(2);
    rst_n = 1'b1;
    for (int q = 0; q < QUADRANTS; q++) set_status(11, q, 1'b1, 1'b1, 1'b1);
    wait_release(11, 20, at, last);
    if (at != -1) begin
      $display("ERROR entry 11 released after reset at %0d", at);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_top_combine");
    end else begin
      $fatal(1, "FAIL tb_top_combine: %0d errors", errors);
    end
    $finish;
  end

endmodule
