Release 1.1: the top-level testbench tells the reference model when each SLICE_ID write starts and
ends and what each DESC_COUNT read returns. table_traffic ends with SLICE_ID writes while
descriptors are held: long after a descriptor's lookup while two of its outputs wait for credit,
between a partial and the last dispatch of a descriptor, and swept across one descriptor's
allocation. The new run wait_bound measures the longest wait of a last release under forced
partial releases. It fails on release 1.0 and on release 1.1 and is kept as a listed miss.
core_reset ends with shift_reset, also a run of its own: shift mode entered while entries are
held, left as both resets fall, then the whole set-up, tables included, and traffic.
Applied by make (mk/eco.mk) to a copy of tb/, before eco/tb_unit.patch.

diff --git a/tb/mcf_slice_tb.sv b/tb/mcf_slice_tb.sv
index cabf5d2..1e97841 100644
--- a/tb/mcf_slice_tb.sv
+++ b/tb/mcf_slice_tb.sv
@@ -37,7 +37,9 @@ module mcf_slice_tb;
   localparam int LENGTH_RANDOM = 1;
 
   // CLOCKS, RESETS AND PORTS
+  localparam real SHIFT_PERIOD_NS = 10.0;
   real period_ns;
+  bit shift_clocks;                           // both clocks at the shift period, rising together
   logic core_clk;
   logic csr_clk;
   logic core_rst_n;
@@ -248,18 +250,30 @@ module mcf_slice_tb;
   // CLOCKS
   // csr_clk toggles in the same step as each core_clk rise, so both domains
   // sample before either updates and no delta race is created between them.
+  // The mode is read at each rise, so a change takes effect from the next one.
   initial begin
     period_ns = 1.205;
     void'($value$plusargs("period_ns=%f", period_ns));
+    shift_clocks = 1'b0;
     core_clk = 1'b0;
     csr_clk = 1'b0;
     #(period_ns);
     forever begin
-      core_clk = 1'b1;
-      csr_clk = ~csr_clk;
-      #(period_ns / 2.0);
-      core_clk = 1'b0;
-      #(period_ns / 2.0);
+      if (shift_clocks) begin
+        core_clk = 1'b1;
+        csr_clk = 1'b1;
+        #(SHIFT_PERIOD_NS / 2.0);
+        core_clk = 1'b0;
+        csr_clk = 1'b0;
+        #(SHIFT_PERIOD_NS / 2.0);
+      end
+      else begin
+        core_clk = 1'b1;
+        csr_clk = ~csr_clk;
+        #(period_ns / 2.0);
+        core_clk = 1'b0;
+        #(period_ns / 2.0);
+      end
     end
   end
 
@@ -646,6 +660,11 @@ module mcf_slice_tb;
     #(period_ns / 4.0);
   endtask
 
+  task automatic shift_cycles(int count);
+    repeat (count) @(posedge core_clk);
+    #(SHIFT_PERIOD_NS / 4.0);
+  endtask
+
   task automatic csr_tick();
     @(posedge csr_clk);
     #(period_ns / 4.0);
@@ -769,7 +788,11 @@ module mcf_slice_tb;
     // the write has completed, so it never expects more than the slice uses.
     if (address == HOLD_TIME && strobe[0] && (data[7:0] < 8 ? 8 : data[7:0]) < model.hold_time)
       model.set_hold(data[7:0] < 8 ? 8 : data[7:0]);
+    if (address == SLICE_ID && strobe[0])
+      model.slice_write_begin(data[1:0], cycle);
     axil_write(address, data, strobe, response);
+    if (address == SLICE_ID && strobe[0])
+      model.slice_write_end(response === OKAY);
     if (response !== expect_response)
       fail($sformatf("write of %h to %h: response %b, expected %b", data, address, response, expect_response));
     if (response !== OKAY)
@@ -779,10 +802,8 @@ module mcf_slice_tb;
     if (address == CONTROL && !data[0] && strobe[0]) begin
       ready_off_at = cycle + 4;
     end
-    if (address == SLICE_ID && strobe[0]) begin
+    if (address == SLICE_ID && strobe[0])
       shadow_slice = data[1:0];
-      model.set_slice_id(data[1:0]);
-    end
     if (address == TABLE_DATA_LO)
       for (int b = 0; b < 4; b++)
         if (strobe[b])
@@ -798,6 +819,8 @@ module mcf_slice_tb;
     axil_read(address, data, response);
     if (response !== expect_response)
       fail($sformatf("read of %h: response %b, expected %b", address, response, expect_response));
+    if (address == DESC_COUNT && response === OKAY)
+      model.allocations_counted(data, cycle);
   endtask
 
   task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
@@ -2298,6 +2321,106 @@ module mcf_slice_tb;
     core_cycles(300);
     drain("table traffic");
     check_counts("table traffic", 1'b0);
+    slice_changes();
+  endtask
+
+  // SLICE_ID WRITES WHILE DESCRIPTORS ARE HELD
+  localparam logic [15:0] SLICE_HELD_MLID = 16'hC001;
+  localparam logic [15:0] SLICE_SPLIT_MLID = 16'hC002;
+  localparam logic [15:0] SLICE_SWEEP_MLID = 16'hC003;
+  localparam int SLICE_HELD_LINK = 3;
+  localparam int SLICE_SPLIT_LINK = 5;
+  localparam int SLICE_SWEEP_STEPS = 32;        // transfers one cycle apart, the write at half way
+
+  function automatic logic [63:0] outputs_of(int list [$]);
+    logic [63:0] outputs;
+    outputs = '0;
+    foreach (list[i])
+      outputs[list[i]] = 1'b1;
+    return outputs;
+  endfunction
+
+  task automatic slice_changes();
+    logic [63:0] withheld;
+    logic [31:0] data;
+    int index;
+    int old_seen;
+    int new_seen;
+
+    reg_write(SLICE_ID, 0);
+    set_mask(SLICE_HELD_MLID, outputs_of('{3, 19, 40}));
+    set_mask(SLICE_SPLIT_MLID, outputs_of('{8, 21, 37, 50}));
+    set_mask(SLICE_SWEEP_MLID, '1);
+    for (int q = 0; q < 4; q++)
+      for (int p = 0; p < PORTS; p++)
+        set_vl_word(q, p, 0, '0);
+    table_flush();
+
+    // Held long after its lookup
+    // Outputs 19 and 40 wait for credit, so the descriptor has no accept and no dispatch when
+    // SLICE_ID changes. The DESC_COUNT read shows the model that its lookup came before the write.
+    withheld = outputs_of('{19, 40});
+    credit_mode = CREDIT_DIRECT;
+    credit_target = credit_without(withheld);
+    send_one(SLICE_HELD_LINK, SLICE_HELD_MLID, 4'd0, index);
+    core_cycles(40);
+    reg_read(DESC_COUNT, data);
+    if (data !== 32'(model.taken_count))
+      fail($sformatf("slice change: DESC_COUNT %0d, expected %0d", data, model.taken_count));
+    reg_write(SLICE_ID, 1);
+    core_cycles(8);
+    credit_mode = CREDIT_ALL;
+    wait_done(index, 400, "slice change, held descriptor");
+
+    // Between a partial and the last dispatch
+    // At slice 1 the lookup removes output 21, and output 37 is the ingress port's own at slice 2.
+    withheld = outputs_of('{50});
+    credit_mode = CREDIT_DIRECT;
+    credit_target = credit_without(withheld);
+    send_one(SLICE_SPLIT_LINK, SLICE_SPLIT_MLID, 4'd0, index);
+    wait_partial(index, 200, "slice change, split descriptor");
+    if (model.records[index].partials == 0)
+      fail($sformatf("slice change: handle %h got no partial dispatch before the write", model.records[index].handle));
+    reg_write(SLICE_ID, 2);
+    core_cycles(8);
+    credit_mode = CREDIT_ALL;
+    wait_done(index, 400, "slice change, split descriptor");
+
+    // Across the allocation
+    // Each trial starts a write half way through the steps and sends one descriptor at its own
+    // step, so that the register changes before the allocation in the later trials and after it
+    // in the earlier ones. The mask names every output, so the removed output must be the
+    // ingress port's own under either value.
+    old_seen = 0;
+    new_seen = 0;
+    for (int step = 0; step < SLICE_SWEEP_STEPS; step++) begin
+      int unsigned old_slice;
+      int unsigned new_slice;
+      old_slice = shadow_slice;
+      new_slice = (old_slice + 1 + step % 3) % 4;
+      fork
+        begin
+          core_cycles(SLICE_SWEEP_STEPS / 2);
+          reg_write(SLICE_ID, new_slice);
+        end
+        begin
+          core_cycles(step);
+          send_one(step % PORTS, SLICE_SWEEP_MLID, 4'd0, index);
+        end
+      join
+      wait_done(index, 400, "slice change, sweep");
+      if (model.records[index].slice == old_slice)
+        old_seen++;
+      else if (model.records[index].slice == new_slice)
+        new_seen++;
+    end
+    $display("slice change: sweep of %0d steps, %0d descriptors took the old SLICE_ID and %0d the new one",
+             SLICE_SWEEP_STEPS, old_seen, new_seen);
+    if (old_seen == 0 || new_seen == 0)
+      fail($sformatf("slice change: the sweep never crossed the allocation (%0d old, %0d new)", old_seen, new_seen));
+
+    drain("slice change");
+    check_counts("slice change", 1'b0);
   endtask
 
   // TABLE WINDOW AT FULL RATE
@@ -2535,6 +2658,7 @@ module mcf_slice_tb;
     credit_mode = CREDIT_ALL;
     link_return_on_dispatch = 1'b0;
     fired_rows_reset();
+    test_shift_reset();
   endtask
 
   // FIRED MASKS ACROSS A CORE RESET
@@ -2659,6 +2783,143 @@ module mcf_slice_tb;
     end
   endtask
 
+  // SCAN SHIFT AND RESET
+  // Shift mode leaves every flop and the table macros undefined. scan_en falls
+  // in the cycle that both resets fall, so the core runs on the shifted state
+  // for the edges before the reset acts. The tables are forgotten by the bench
+  // and by the model, so a lookup of a word not written again is a bench error.
+  localparam int SHIFT_CLOCKS = 40;
+  localparam int SHIFT_WARMUP = 200;          // core cycles of traffic before the shift
+  localparam int SHIFT_TRAFFIC = 2000;        // core cycles of traffic after the reset
+  localparam int SHIFT_LASTS = 50;
+  localparam int SHIFT_HELD = 4;
+  localparam logic [15:0] SHIFT_MLID = 16'hC730;
+
+  // Entries with an accept that no dispatch has named yet
+  function automatic int held_entries();
+    int count;
+    count = 0;
+    for (int t = 0; t < ENTRIES; t++) begin
+      bit held;
+      held = 1'b0;
+      for (int o = 0; o < OUTPUTS; o++)
+        held |= model.link_slot[o][t] >= 0;
+      count += int'(held);
+    end
+    return count;
+  endfunction
+
+  // Sixteen MLIDs of one or two outputs on SL 0. No mask names the slice's own
+  // quadrant, so it needs no VL words, and elsewhere a VL word is written only
+  // where the image has none. That keeps the set-up short after other tests.
+  task automatic shift_traffic_start();
+    logic [63:0] ingress;
+    logic [63:0] vl_words [4];
+    start_slice(1, 10);
+    ingress = '0;
+    for (int p = 0; p < PORTS; p++)
+      ingress[16 * shadow_slice + p] = 1'b1;
+    pool_clear();
+    for (int n = 0; n < 16; n++) begin
+      set_mask(SHIFT_MLID + 16'(n), random_mask(1, 2, ingress));
+      for (int p = 0; p < PORTS; p++)
+        pool_add(p, SHIFT_MLID + 16'(n), 4'd0);
+    end
+    for (int q = 0; q < 4; q++) begin
+      vl_words[q] = random_vl_word(0);
+      for (int p = 0; p < PORTS; p++)
+        if (q != shadow_slice && !image.exists(mcf_ref_model::word_key(q, 4, {p[3:0], 4'd0})))
+          set_vl_word(q, p, 0, vl_words[q]);
+    end
+    table_flush();
+    credit_mode = CREDIT_ALL;
+    length_mode = LENGTH_KB;
+    valid_percent = 100;
+    enable();
+    gen_on = '1;
+  endtask
+
+  task automatic test_shift_reset();
+    longint lasts_before;
+    int held;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit taken;
+
+    // Traffic with entries held
+    shift_traffic_start();
+    lasts_before = model.last_count;
+    core_cycles(SHIFT_WARMUP);
+
+    // csr_clk must be low here so that both clocks rise on the first shift edge
+    if (csr_clk)
+      core_cycles(1);
+    held = held_entries();
+    $display("shift reset: %0d last dispatches before the shift, %0d entries held at its start",
+             model.last_count - lasts_before, held);
+    shift_after_last_dispatches : assert (model.last_count - lasts_before > SHIFT_LASTS)
+    else fail($sformatf("shift reset: only %0d last dispatches before the shift", model.last_count - lasts_before));
+    shift_with_entries_held : assert (held >= SHIFT_HELD)
+    else fail($sformatf("shift reset: only %0d entries held at the start of the shift", held));
+
+    // Shift mode
+    judge = 1'b0;
+    gen_on = '0;
+    desc_valid = '0;
+    scan_en = 1'b1;
+    scan_in = '0;
+    shift_clocks = 1'b1;
+    shift_cycles(SHIFT_CLOCKS);
+
+    // Both resets fall as scan_en falls
+    scan_en = 1'b0;
+    shift_clocks = 1'b0;
+    core_rst_n = 1'b0;
+    csr_rst_n = 1'b0;
+    core_fall_at = last_edge();
+    csr_fall_at = last_edge();
+    core_rise_at = -1;
+    csr_rise_at = -1;
+    ready_drop_at = -1;
+    core_reset_watch = 1'b1;
+    ready_allowed = 1'b0;
+    shadow_slice = 0;
+    shadow_lo = '0;
+    shadow_hi = '0;
+    for (int o = 0; o < OUTPUTS; o++)
+      out_pointer[o] = 0;
+
+    // The AXI monitor compares each csr sample with the one before, so judging
+    // starts one csr cycle after the first sample on which the slave must be idle.
+    run_until(core_fall_at + 11);
+    judge = 1'b1;
+
+    // Reset held, then an access on the first cycle after the pins rise
+    run_until(core_fall_at + 16);
+    csr_tick();
+    core_rst_n = 1'b1;
+    csr_rst_n = 1'b1;
+    core_rise_at = last_edge();
+    csr_rise_at = last_edge();
+    link_drop_unpaired();
+    ar_send(CONTROL, taken);
+    r_take(CONTROL, data, response);
+    if (response !== OKAY || data !== 32'h0)
+      fail($sformatf("read of CONTROL right after the shift and reset: %h, response %b", data, response));
+    core_reset_watch = 1'b0;
+    csr_fall_at = -1;
+    reg_expect(GRADE, GRADE_RESET, "GRADE after the shift and reset");
+
+    // Registers and tables written again, then traffic
+    image.delete();
+    dirty.delete();
+    model.word_now.delete();
+    shift_traffic_start();
+    core_cycles(SHIFT_TRAFFIC);
+    drain("shift reset");
+    check_counts("shift reset", 1'b0);
+  endtask
+
   // CSR RESET
   task automatic test_csr_reset();
     logic [31:0] data;
@@ -3966,6 +4227,241 @@ module mcf_slice_tb;
     credit_mode = CREDIT_ALL;
   endtask
 
+  // WAIT BOUND UNDER FORCED RELEASES
+  // Flow k (0 to BOUND_PAIRS - 1) sends P and then S on link k, so pairs fill every entry but two.
+  // Group A (links 0 to 7) has one MLID and group B (links 8 to 12) another, and every output
+  // takes link k on VL k mod 8, so one credit on one VL of one output reaches a single flow. At
+  // SLICE_ID 3 the groups' masks are:
+  //   A: S outputs 0 to 7 and 48 to 55, P outputs 16 to 31
+  //   B: S outputs 8 to 15 and 56 to 63, P outputs 32 to 45
+  // The Ps are first accepted by every S output, so that each S may request there, and only then
+  // are the Ss sent. The bench then grants each P and each S one packet of credit at a time, timed
+  // so that the output accepts just after the entry's partial release. The hold timer restarts
+  // with an output holding the entry, so each makes a partial release at every hold timeout
+  // while its outputs last. Each P release that finds its S waiting is forced ahead of every
+  // other kind, and the Ss that wait are aged in turn. Lasts on links 13 and 14, one output each,
+  // are sent again as soon as each is dispatched, so a last release waits throughout.
+  localparam int BOUND_PAIRS = (ENTRIES - 2) / 2;
+  localparam int BOUND_GROUP = 8;               // links of group A
+  localparam int BOUND_HOLD = 8;
+  localparam int BOUND_SLICE = 3;
+  localparam int BOUND_LAST_LINK = 13;
+  localparam int BOUND_LAST_OUTPUT = 46;
+  localparam logic [15:0] BOUND_MLID = 16'hC1A0;
+  localparam logic [15:0] BOUND_LAST_MLID = 16'hC1A2;
+  localparam logic [63:0] BOUND_P_OUTPUTS [2] = '{64'h0000_0000_FFFF_0000, 64'h0000_3FFF_0000_0000};
+  localparam logic [63:0] BOUND_S_OUTPUTS [2] = '{64'h00FF_0000_0000_00FF, 64'hFF00_0000_0000_FF00};
+
+  function automatic int bound_group(int link);
+    return link < BOUND_GROUP ? 0 : 1;
+  endfunction
+
+  function automatic logic [63:0] bound_ingress(int link);
+    return 64'(1) << (16 * BOUND_SLICE + link);
+  endfunction
+
+  // Flow of an accept, from its output and VL, or -1
+  function automatic int bound_flow(int output_id, int vl);
+    for (int g = 0; g < 2; g++)
+      if (BOUND_S_OUTPUTS[g][output_id] || BOUND_P_OUTPUTS[g][output_id])
+        return g * BOUND_GROUP + vl < BOUND_PAIRS ? g * BOUND_GROUP + vl : -1;
+    return -1;
+  endfunction
+
+  // A free output that the entry still needs, looked for from a start of its own, or -1
+  function automatic int bound_output(logic [63:0] left, int busy_until [OUTPUTS], int now, int start);
+    for (int step = 0; step < OUTPUTS; step++)
+      if (left[(start + step) % OUTPUTS] && busy_until[(start + step) % OUTPUTS] <= now)
+        return (start + step) % OUTPUTS;
+    return -1;
+  endfunction
+
+  // Role 0 is P and role 1 is S. Each is granted its next packet lead cycles after its
+  // predicted partial release. The flows start a cycle apart, and each S two cycles ahead of
+  // its P, so that the Ps' releases come one a cycle and each finds its S waiting.
+  task automatic wait_bound_storm(int lead [2], output int longest, output int lasts_seen);
+    logic [63:0] left [2][BOUND_PAIRS];
+    int busy_until [OUTPUTS];                 // from its grant to the predicted release that frees it
+    int granted [2][BOUND_PAIRS];             // output granted and not yet accepted, or -1
+    int release_at [2][BOUND_PAIRS];           // predicted partial release
+    int records_of [2][BOUND_PAIRS];
+    int last_index [2];
+    int next_at [2];
+    int sent_after [2];
+    int first;
+    int waited;
+    bit complete;
+    longint storm_from;
+    longint dispatches_before;
+    longint partials [2];
+    string what;
+
+    what = $sformatf("wait bound, P lead %0d, S lead %0d", lead[0], lead[1]);
+    longest = 0;
+    lasts_seen = 0;
+
+    // Ps accepted on their S outputs alone
+    credit_mode = CREDIT_DIRECT;
+    credit_target = credit_without(~(BOUND_S_OUTPUTS[0] | BOUND_S_OUTPUTS[1]));
+    for (int role = 0; role < 2; role++) begin
+      first = model.records.size();
+      for (int k = 0; k < BOUND_PAIRS; k++)
+        script[k].push_back({4'd0, BOUND_MLID + 16'(bound_group(k))});
+      waited = 0;
+      do begin
+        core_cycles(1);
+        waited++;
+        complete = model.records.size() == first + BOUND_PAIRS;
+        for (int i = first; complete && role == 0 && i < first + BOUND_PAIRS; i++)
+          complete = ((model.records[i].fired | bound_ingress(model.records[i].port)) &
+                      BOUND_S_OUTPUTS[bound_group(model.records[i].port)]) == BOUND_S_OUTPUTS[bound_group(model.records[i].port)];
+      end while (!complete && waited < 2000);
+      if (!complete)
+        fail($sformatf("%s: the %s were not all %s", what, role == 0 ? "Ps" : "Ss",
+                       role == 0 ? "accepted on their S outputs" : "taken"));
+      for (int i = first; i < model.records.size(); i++)
+        records_of[role][model.records[i].port] = i;
+      credit_target = '0;
+      core_cycles(role == 0 ? 10 : 20);
+    end
+
+    // Credit granted one packet at a time; the links never return it by themselves
+    link_capacity = 1;
+    link_return_low = 1 << 30;
+    link_return_high = 1 << 30;
+    link_fill();
+    for (int o = 0; o < OUTPUTS; o++)
+      for (int v = 0; v < VLS; v++)
+        link_room[o][v] = 0;
+    credit_mode = CREDIT_LINK;
+    for (int k = 0; k < BOUND_PAIRS; k++) begin
+      left[0][k] = BOUND_P_OUTPUTS[bound_group(k)];
+      left[1][k] = BOUND_S_OUTPUTS[bound_group(k)] & ~bound_ingress(k);
+      for (int role = 0; role < 2; role++)
+        granted[role][k] = -1;
+      release_at[0][k] = k - lead[0];
+      release_at[1][k] = k - 2 - lead[1];
+    end
+    for (int o = 0; o < OUTPUTS; o++)
+      busy_until[o] = 0;
+    storm_from = cycle;
+    dispatches_before = dispatch_count;
+    last_index = '{-1, -1};
+    next_at = '{0, 5};
+    sent_after = '{-1, -1};
+    waited = 0;
+    do begin
+      // Next last on each link once the one before is dispatched
+      for (int i = 0; i < 2; i++) begin
+        int link;
+        int output_id;
+        link = BOUND_LAST_LINK + i;
+        output_id = BOUND_LAST_OUTPUT + i;
+        link_room[output_id][link % VLS] = 1;
+        if (last_index[i] >= 0 && model.records[last_index[i]].done) begin
+          int wait_cycles;
+          wait_cycles = int'(model.records[last_index[i]].last_at - model.records[last_index[i]].accept_at[output_id]);
+          lasts_seen++;
+          if (wait_cycles > longest)
+            longest = wait_cycles;
+          wait_bound_kept : assert (wait_cycles <= mcf_ref_model::dispatch_wait_bound(BOUND_HOLD))
+          else fail($sformatf("%s: last release of handle %h (entry %0d) dispatched %0d cycles after output %0d accepted it, over the bound of %0d",
+                              what, model.records[last_index[i]].handle, model.records[last_index[i]].entry, wait_cycles,
+                              output_id, mcf_ref_model::dispatch_wait_bound(BOUND_HOLD)));
+          last_index[i] = -1;
+          next_at[i] = waited + 1;
+        end
+        if (last_index[i] < 0 && next_at[i] >= 0 && waited >= next_at[i]) begin
+          sent_after[i] = model.records.size() - 1;
+          script[link].push_back({4'd0, BOUND_LAST_MLID + 16'(i)});
+          next_at[i] = -1;
+        end
+        if (last_index[i] < 0 && next_at[i] < 0 && latest_record(link, BOUND_LAST_MLID + 16'(i)) > sent_after[i])
+          last_index[i] = latest_record(link, BOUND_LAST_MLID + 16'(i));
+      end
+
+      // One packet for each entry that is due, on a free output that it still needs
+      for (int k = 0; k < BOUND_PAIRS; k++)
+        for (int role = 0; role < 2; role++)
+          if (granted[role][k] < 0 && left[role][k] != '0 && waited >= release_at[role][k] + lead[role]) begin
+            int output_id;
+            output_id = bound_output(left[role][k], busy_until, waited, 3 * k);
+            if (output_id >= 0) begin
+              link_room[output_id][k % VLS] = 1;
+              busy_until[output_id] = 1 << 30;
+              granted[role][k] = output_id;
+            end
+          end
+      core_cycles(1);
+      waited++;
+
+      // The hold timer restarts at a partial release that an accept follows within the hold
+      // time, else at the accept.
+      for (int o = 0; o < OUTPUTS; o++)
+        if (out_accept[o]) begin
+          int flow;
+          int role;
+          flow = bound_flow(o, out_accept_vl[o*VL_BITS +: VL_BITS]);
+          role = flow >= 0 && left[1][flow][o] ? 1 : 0;
+          if (flow >= 0 && left[role][flow][o]) begin
+            left[role][flow][o] = 1'b0;
+            granted[role][flow] = -1;
+            release_at[role][flow] = release_at[role][flow] >= waited - 1 && release_at[role][flow] < waited + BOUND_HOLD - 2 ?
+                                  release_at[role][flow] + BOUND_HOLD + 3 : waited + BOUND_HOLD + 3;
+            busy_until[o] = release_at[role][flow] + 2;
+          end
+        end
+      complete = 1'b1;
+      for (int k = 0; k < BOUND_PAIRS; k++)
+        complete &= left[0][k] == '0;
+    end while (!complete && waited < 3000);
+    if (!complete)
+      fail($sformatf("%s: the Ps were not all accepted in %0d cycles", what, waited));
+    partials[0] = 0;
+    partials[1] = 0;
+    for (int k = 0; k < BOUND_PAIRS; k++)
+      for (int role = 0; role < 2; role++)
+        partials[role] += model.records[records_of[role][k]].partials;
+    $display("%s: %0d cycles, %0d dispatches (%0d partial ones of Ps, %0d of Ss), %0d lasts measured, longest last wait %0d cycles",
+             what, cycle - storm_from, dispatch_count - dispatches_before, partials[0], partials[1], lasts_seen, longest);
+    credit_mode = CREDIT_ALL;
+    drain(what);
+  endtask
+
+  task automatic test_wait_bound();
+    int leads [5][2] = '{'{-1, -1}, '{0, -1}, '{-1, 0}, '{-2, 2}, '{1, 5}};
+    int longest;
+    int lasts;
+
+    start_slice(BOUND_SLICE, BOUND_HOLD);
+    set_mask(BOUND_MLID, BOUND_S_OUTPUTS[0] | BOUND_P_OUTPUTS[0]);
+    set_mask(BOUND_MLID + 16'd1, BOUND_S_OUTPUTS[1] | BOUND_P_OUTPUTS[1]);
+    set_mask(BOUND_LAST_MLID, 64'(1) << BOUND_LAST_OUTPUT);
+    set_mask(BOUND_LAST_MLID + 16'd1, 64'(1) << (BOUND_LAST_OUTPUT + 1));
+    for (int q = 0; q < 4; q++)
+      for (int p = 0; p < PORTS; p++)
+        set_vl_word(q, p, 0, {16{4'(p % VLS)}});
+    table_flush();
+    enable();
+    core_cycles(4);
+
+    longest = 0;
+    lasts = 0;
+    foreach (leads[r]) begin
+      int storm_longest;
+      int storm_lasts;
+      wait_bound_storm(leads[r], storm_longest, storm_lasts);
+      if (storm_longest > longest)
+        longest = storm_longest;
+      lasts += storm_lasts;
+    end
+    $display("FIGURE wait_bound_longest_last_wait_cycles %0d", longest);
+    $display("FIGURE wait_bound_cycles %0d", mcf_ref_model::dispatch_wait_bound(BOUND_HOLD));
+    if (lasts < 10)
+      fail($sformatf("wait bound: only %0d last releases measured", lasts));
+    credit_mode = CREDIT_ALL;
+  endtask
+
   // MAIN
   initial begin
     model = new();
@@ -3988,6 +4484,7 @@ module mcf_slice_tb;
       "table_traffic": test_table_traffic();
       "window_full_rate": test_window_full_rate();
       "core_reset": test_core_reset();
+      "shift_reset": test_shift_reset();
       "csr_reset": test_csr_reset();
       "entry_reuse": test_entry_reuse();
       "registers": test_registers();
@@ -3997,6 +4494,7 @@ module mcf_slice_tb;
       "flow_reuse": test_flow_reuse();
       "flow_wait": test_flow_wait();
       "flow_out_of_range": test_flow_out_of_range();
+      "wait_bound": test_wait_bound();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
