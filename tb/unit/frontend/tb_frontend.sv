// Unit testbench of the front end with its own models of the queues, grading, selection and free list.
`timescale 1ps/1ps
module tb_frontend;
  import mcf_pkg::*;

  localparam int DESC_BITS = MLID_BITS + SL_BITS + LENGTH_BITS + HANDLE_BITS;
  localparam int HALF_PERIOD = 600;

  // DUT PORTS
  logic                            core_clk = 1'b0;
  logic                            rst_n;
  logic                            scan_en;
  logic [SCAN_CHAINS-1:0]          scan_in;
  logic [SCAN_CHAINS-1:0]          scan_out;
  logic [PORTS-1:0]                desc_valid;
  logic [PORTS-1:0]                desc_ready;
  logic [PORTS*MLID_BITS-1:0]      desc_mlid;
  logic [PORTS*SL_BITS-1:0]        desc_sl;
  logic [PORTS*LENGTH_BITS-1:0]    desc_length;
  logic [PORTS*HANDLE_BITS-1:0]    desc_handle;
  logic                            alloc_valid;
  logic [ENTRY_BITS-1:0]           alloc_entry;
  logic                            alloc_phase;
  logic [MLID_BITS-1:0]            alloc_mlid;
  logic [SL_BITS-1:0]              alloc_sl;
  logic [PORT_BITS-1:0]            alloc_port;
  logic [CLASS_BITS-1:0]           alloc_class;
  logic [HANDLE_BITS-1:0]          alloc_handle;
  logic [LENGTH_BITS-1:0]          alloc_length;
  logic                            alloc_pred_valid;
  logic [ENTRY_BITS-1:0]           alloc_pred;
  logic                            free_valid;
  logic [ENTRY_BITS-1:0]           free_entry;
  logic                            cfg_enable;
  logic                            cfg_hold;
  logic                            cfg_hold_ack;
  logic [DEPTH_BITS-1:0]           cfg_depth_threshold;
  logic [SHARE_BITS-1:0]           cfg_share_high;
  logic [SHARE_BITS-1:0]           cfg_share_low;

  always #HALF_PERIOD core_clk = ~core_clk;

  mcf_frontend dut (.*);

  // TEST CONTROL
  logic [PORTS-1:0]  link_on;
  int                link_budget [PORTS];       // descriptors still to send, negative for no limit
  bit                free_on;
  int                free_min;
  int                free_max;
  int                errors;
  int                edge_count;

  // MODELS
  logic [DESC_BITS-1:0] expected [PORTS][$];
  logic [DESC_BITS-1:0] source [PORTS];
  int                   handle_count;
  bit                   busy [ENTRIES];
  bit                   phase [ENTRIES];
  int                   free_edge [ENTRIES];      // edge that sampled the last return
  int                   release_at [ENTRIES];     // edge at which the entry is returned, -1 for never
  int                   free_pending [$];
  int                   pointer;
  int                   select_port [$];
  int                   select_class [$];
  bit                   rst_sampled;
  bit                   enable_sampled;
  bit                   hold_sampled;
  bit                   hold_two_before;
  bit                   acknowledged;
  int                   alloc_count;
  int                   class_count [4];
  int                   transfer_count;
  int                   last_alloc_port;
  int                   run_length;
  int                   longest_run;
  logic [PORTS-1:0][DEPTH_BITS-1:0] depth_before;
  logic [BACKLOG_BITS-1:0]          backlog_before;
  logic [DEPTH_BITS-1:0]            threshold_before;
  logic [SHARE_BITS-1:0]            share_high_before;
  logic [SHARE_BITS-1:0]            share_low_before;

  // REFERENCE FUNCTIONS
  function automatic int grade(int depth, int backlog, int threshold, int share_high, int share_low);
    if (depth >= threshold) return 3;
    if (256 * depth >= share_high * backlog) return 2;
    if (256 * depth >= share_low * backlog) return 1;
    return 0;
  endfunction

  function automatic logic [DESC_BITS-1:0] new_desc(int port);
    logic [MLID_BITS-1:0]   mlid;
    logic [SL_BITS-1:0]     sl;
    logic [LENGTH_BITS-1:0] length;
    logic [HANDLE_BITS-1:0] handle;
    mlid = {4'hC, 12'($urandom)};
    sl = SL_BITS'($urandom);
    length = LENGTH_BITS'($urandom);
    handle = HANDLE_BITS'(handle_count * PORTS + port);
    handle_count++;
    return {mlid, sl, length, handle};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  task automatic model_reset();
    for (int p = 0; p < PORTS; p++) begin
      expected[p].delete();
    end
    for (int e = 0; e < ENTRIES; e++) begin
      busy[e] = 1'b0;
      phase[e] = 1'b0;
      free_edge[e] = -100;
      release_at[e] = -1;
    end
    free_pending.delete();
    select_port.delete();
    select_class.delete();
    pointer = 0;
    acknowledged = 1'b0;
  endtask

  // CYCLE MODEL
  // Everything is sampled on the rising edge before the DUT registers change, and the inputs are
  // driven with nonblocking assignments.
  always @(posedge core_clk) begin
    int expected_entry;
    int best_port;
    int best_class;
    int number;
    logic [DESC_BITS-1:0] word;
    logic [DESC_BITS-1:0] got;

    edge_count++;

    if (!rst_sampled) begin
      // The DUT's registers take the reset on this edge.
      model_reset();
      if (desc_valid & desc_ready) fail("transfer on a reset edge");
    end else begin

      // KNOWN OUTPUTS
      if ($isunknown({desc_ready, alloc_valid, cfg_hold_ack, scan_out})) fail("unknown control output");
      if (alloc_valid && $isunknown({alloc_entry, alloc_phase, alloc_mlid, alloc_sl, alloc_port, alloc_class,
                                     alloc_handle, alloc_length})) begin
        fail("unknown allocation field");
      end

      // LINKS
      for (int p = 0; p < PORTS; p++) begin
        if (desc_valid[p] && desc_ready[p]) begin
          if (!enable_sampled) fail($sformatf("transfer on link %0d while disabled", p));
          expected[p].push_back(source[p]);
          transfer_count++;
        end
      end

      // SELECTION
      if (|dut.read_grant) begin
        best_port = -1;
        best_class = -1;
        for (int i = 0; i < PORTS; i++) begin
          int p;
          p = (pointer + i) % PORTS;
          if (dut.queue_ready[p] && int'(dut.queue_class[p]) > best_class) begin
            best_port = p;
            best_class = int'(dut.queue_class[p]);
          end
        end
        if (dut.read_grant != (PORTS'(1) << best_port)) begin
          fail($sformatf("selected %h, model takes port %0d class %0d", dut.read_grant, best_port, best_class));
        end
        select_port.push_back(best_port);
        select_class.push_back(best_class);
        pointer = (best_port + 1) % PORTS;
      end

      // GRADING
      if (edge_count > 2) begin
        for (int p = 0; p < PORTS; p++) begin
          int grade_class;
          grade_class = grade(int'(depth_before[p]), int'(backlog_before), int'(threshold_before),
                              int'(share_high_before), int'(share_low_before));
          if (int'(dut.queue_class[p]) != grade_class) begin
            fail($sformatf("queue %0d class %0d, model %0d", p, dut.queue_class[p], grade_class));
          end
        end
      end

      // ALLOCATIONS
      if (alloc_valid) begin
        alloc_count++;
        class_count[alloc_class]++;
        expected_entry = -1;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
          if (!busy[e] && free_edge[e] <= edge_count - 4) expected_entry = e;
        end
        number = int'(alloc_entry);
        if (number != expected_entry) fail($sformatf("entry %0d allocated, model %0d", number, expected_entry));
        if (number >= ENTRIES || busy[number]) begin
          fail($sformatf("busy or missing entry %0d allocated", number));
        end else begin
          busy[number] = 1'b1;
          phase[number] = ~phase[number];
          if (alloc_phase != phase[number]) fail($sformatf("entry %0d phase %0b", number, alloc_phase));
          release_at[number] = free_on ? edge_count + free_min + int'($urandom_range(free_max - free_min)) : -1;
        end
        if (select_port.size() == 0) begin
          fail("allocation without a selection");
        end else begin
          if (int'(alloc_port) != select_port[0]) fail($sformatf("port %0d, selected %0d", alloc_port, select_port[0]));
          if (int'(alloc_class) != select_class[0]) fail($sformatf("class %0d, selected %0d", alloc_class, select_class[0]));
          void'(select_port.pop_front());
          void'(select_class.pop_front());
        end
        got = {alloc_mlid, alloc_sl, alloc_length, alloc_handle};
        if (expected[alloc_port].size() == 0) begin
          fail($sformatf("allocation from empty queue %0d", alloc_port));
        end else begin
          word = expected[alloc_port].pop_front();
          if (got != word) fail($sformatf("port %0d descriptor %h, model %h", alloc_port, got, word));
        end
        if (int'(alloc_port) == last_alloc_port) begin
          run_length++;
        end else begin
          run_length = 1;
        end
        if (run_length > longest_run) longest_run = run_length;
        last_alloc_port = int'(alloc_port);
      end else begin
        last_alloc_port = -1;
      end

      // HOLD
      if (cfg_hold_ack && !hold_two_before) fail("acknowledge without hold");
      if (cfg_hold_ack) acknowledged = 1'b1;
      if (!hold_sampled) acknowledged = 1'b0;
      if (acknowledged && alloc_valid) fail("allocation after the hold acknowledge");
    end

    // ENTRY RETURN
    free_valid <= 1'b0;
    if (rst_sampled) begin
      if (free_on) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (busy[e] && release_at[e] >= 0 && release_at[e] <= edge_count) begin
            free_pending.push_back(e);
            release_at[e] = -1;
          end
        end
      end
      if (free_pending.size() > 0) begin
        number = free_pending.pop_front();
        free_valid <= 1'b1;
        free_entry <= ENTRY_BITS'(number);
        busy[number] = 1'b0;
        free_edge[number] = edge_count + 1;
      end
    end

    // LINK SOURCES
    for (int p = 0; p < PORTS; p++) begin
      if (desc_valid[p] && desc_ready[p] && rst_sampled) begin
        desc_valid[p] <= 1'b0;
      end
      if ((!desc_valid[p] || (desc_ready[p] && rst_sampled)) && link_on[p] && link_budget[p] != 0) begin
        source[p] = new_desc(p);
        desc_valid[p] <= 1'b1;
        {desc_mlid[p*MLID_BITS +: MLID_BITS], desc_sl[p*SL_BITS +: SL_BITS],
         desc_length[p*LENGTH_BITS +: LENGTH_BITS], desc_handle[p*HANDLE_BITS +: HANDLE_BITS]} <= source[p];
        if (link_budget[p] > 0) link_budget[p]--;
      end
    end

    // SAMPLES FOR THE NEXT EDGE
    rst_sampled = rst_n;
    enable_sampled = cfg_enable;
    hold_two_before = hold_sampled;
    hold_sampled = cfg_hold;
    depth_before = dut.u_grade.depth_q;
    backlog_before = dut.u_grade.backlog_q;
    threshold_before = dut.u_grade.threshold_q;
    share_high_before = dut.u_grade.share_high_q;
    share_low_before = dut.u_grade.share_low_q;
  end

  // TEST STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic links(logic [PORTS-1:0] on, int budget);
    link_on = on;
    for (int p = 0; p < PORTS; p++) begin
      link_budget[p] = budget;
    end
  endtask

  task automatic drain();
    int quiet;
    links('0, 0);
    quiet = 0;
    while (quiet < 40) begin
      cycles(1);
      quiet = alloc_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic hold_and_wait();
    int waited;
    cfg_hold = 1'b1;
    waited = 0;
    while (!cfg_hold_ack) begin
      cycles(1);
      waited++;
      if (waited > 8) begin
        fail("no hold acknowledge within 8 cycles");
        break;
      end
    end
  endtask

  task automatic measure(string name, int warmup, int window, real minimum);
    int transfers;
    int allocations;
    real alloc_rate;
    cycles(warmup);
    transfers = transfer_count;
    allocations = alloc_count;
    cycles(window);
    alloc_rate = real'(alloc_count - allocations) / real'(window);
    $display("%s: %0d cycles, %0.4f descriptors a cycle taken, %0.4f allocations a cycle", name, window,
             real'(transfer_count - transfers) / real'(window), alloc_rate);
    if (alloc_rate < minimum) fail($sformatf("%s allocation rate %0.4f under %0.2f", name, alloc_rate, minimum));
  endtask

  initial begin
    int start_count;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_mlid = '0;
    desc_sl = '0;
    desc_length = '0;
    desc_handle = '0;
    free_valid = 1'b0;
    free_entry = '0;
    cfg_enable = 1'b0;
    cfg_hold = 1'b0;
    cfg_depth_threshold = 4'd6;
    cfg_share_high = 8'h20;
    cfg_share_low = 8'h10;
    free_on = 1'b1;
    free_min = 4;
    free_max = ENTRIES - 4;
    errors = 0;
    last_alloc_port = -1;
    links('0, 0);
    model_reset();
    // Assertions are off until the reset register has been loaded, because the first edges see the
    // random start state.
    $assertoff(0, dut);
    cycles(3);
    $asserton(0, dut);
    cycles(7);
    rst_n = 1'b1;

    // Links stay stopped while disabled.
    links('1, -1);
    cycles(30);
    if (transfer_count != 0) fail("transfers while disabled");
    cfg_enable = 1'b1;

    // Every link valid.
    measure("every link valid", 500, 4000, 0.98);
    $display("longest run of allocations from one queue: %0d", longest_run);

    // Hold in mid-traffic.
    hold_and_wait();
    start_count = alloc_count;
    cycles(60);
    if (alloc_count != start_count) fail("allocations while held");
    cfg_hold = 1'b0;
    cycles(40);
    if (alloc_count - start_count < 30) fail("allocation did not resume after the hold");

    // Directed grading: depths 8, 8, 5, 2 and 1 give classes 3, 3, 2, 1 and 0.
    drain();
    hold_and_wait();
    link_on = 16'h001F;
    link_budget[0] = 8;
    link_budget[1] = 8;
    link_budget[2] = 5;
    link_budget[3] = 2;
    link_budget[4] = 1;
    cycles(60);
    if (dut.queue_class[4:0] != {2'd0, 2'd1, 2'd2, 2'd3, 2'd3}) begin
      fail($sformatf("directed classes %b", dut.queue_class[4:0]));
    end
    start_count = alloc_count;
    cfg_hold = 1'b0;
    cycles(40);
    if (alloc_count - start_count != 24) fail($sformatf("%0d allocations after the directed fill", alloc_count - start_count));

    // Eight allocations back to back from one queue.
    drain();
    hold_and_wait();
    links(16'h0001, 8);
    cycles(40);
    longest_run = 0;
    cfg_hold = 1'b0;
    cycles(30);
    $display("back to back from queue 0: %0d", longest_run);
    if (longest_run != 8) fail("queue 0 did not give eight allocations back to back");

    // Every entry taken, then returned and reused with its phase toggled.
    drain();
    free_on = 1'b0;
    links('1, -1);
    start_count = alloc_count;
    cycles(200);
    if (alloc_count - start_count != ENTRIES) fail($sformatf("%0d allocations with no return", alloc_count - start_count));
    for (int e = 0; e < ENTRIES; e++) begin
      release_at[e] = edge_count + 2 + e;
    end
    free_on = 1'b1;
    measure("after exhaustion", 100, 1000, 0.98);

    // Random configuration, links, hold and return latency.
    for (int step = 0; step < 40; step++) begin
      cfg_depth_threshold = DEPTH_BITS'($urandom_range(9));
      cfg_share_high = SHARE_BITS'($urandom);
      cfg_share_low = SHARE_BITS'($urandom);
      link_on = PORTS'($urandom);
      free_max = free_min + int'($urandom_range(40));
      cfg_hold = ($urandom_range(7) == 0);
      cycles(150);
    end
    cfg_hold = 1'b0;
    cfg_depth_threshold = 4'd6;
    cfg_share_high = 8'h20;
    cfg_share_low = 8'h10;
    free_max = ENTRIES - 4;

    // Core reset in mid-traffic.
    links('1, -1);
    cycles(300);
    rst_n = 1'b0;
    cycles(10);
    rst_n = 1'b1;
    measure("after reset", 200, 2000, 0.98);

    // A short reset right after the first transfers.
    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    cycles(4);
    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    measure("after two resets", 200, 1000, 0.98);

    drain();
    $display("allocations by class 0 to 3: %0d %0d %0d %0d", class_count[0], class_count[1], class_count[2],
             class_count[3]);
    if (errors == 0) begin
      $display("PASS %0d allocations, %0d transfers", alloc_count, transfer_count);
    end else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
