// Unit testbench of one quadrant against a cycle model written from the interface rules.
module tb_quadrant;
  import mcf_pkg::*;

  localparam int N = ENTRIES;
  localparam int Q = QUAD_OUTPUTS;
  localparam int CYCLES = 20000;

  // DUT PORTS
  logic                              core_clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]            scan_in = '0;
  logic [SCAN_CHAINS-1:0]            scan_out;
  logic                              alloc_valid = 1'b0;
  logic [ENTRY_BITS-1:0]             alloc_entry = '0;
  logic                              alloc_phase = 1'b0;
  logic [MLID_BITS-1:0]              alloc_mlid = '0;
  logic [SL_BITS-1:0]                alloc_sl = '0;
  logic [PORT_BITS-1:0]              alloc_port = '0;
  logic [CLASS_BITS-1:0]             alloc_class = '0;
  logic                              alloc_pred_valid = 1'b0;
  logic [ENTRY_BITS-1:0]             alloc_pred = '0;
  logic [N-1:0]                      rel_fire = '0;
  logic [N-1:0]                      rel_last = '0;
  logic [N-1:0]                      stat_done;
  logic [N-1:0]                      stat_held;
  logic [N-1:0]                      stat_phase;
  logic                              fire_valid = 1'b0;
  logic [ENTRY_BITS-1:0]             fire_entry = '0;
  logic [Q-1:0]                      fire_mask;
  logic [Q*VLS-1:0]                  out_credit = '1;
  logic [Q-1:0]                      out_accept;
  logic [Q*VL_BITS-1:0]              out_accept_vl;
  logic [1:0]                        cfg_slice_id = 2'd2;
  logic [1:0]                        cfg_quad_id = 2'd2;
  logic                              cfg_tbl_valid = 1'b0;
  logic                              cfg_tbl_write = 1'b0;
  logic [MACRO_BITS-1:0]             cfg_tbl_macro = '0;
  logic [TABLE_ADDR_BITS-1:0]        cfg_tbl_addr = '0;
  logic [WORD_BITS-1:0]              cfg_tbl_wdata = '0;
  logic                              cfg_tbl_ack;
  logic [WORD_BITS-1:0]              cfg_tbl_rdata;

  mcf_quadrant dut (.*);

  always #5 core_clk = ~core_clk;

  int errors = 0;
  int checks = 0;

  // TABLE IMAGE
  logic [WORD_BITS-1:0] image [5][256];

  function automatic logic [Q-1:0] lookup_mask(input logic [MLID_BITS-1:0] mlid, input logic [PORT_BITS-1:0] port,
                                               input logic [SL_BITS-1:0] sl);
    logic [Q-1:0] mask;
    logic [3:0]   map_vl;
    mask = '0;
    if (mlid[15:12] == 4'hC) begin
      for (int o = 0; o < Q; o++) begin
        map_vl = image[4][{port, sl}][4*o +: 4];
        if (image[o / 4][mlid[11:4]][4*mlid[3:0] + (o % 4)] && map_vl < 8 &&
            !(cfg_quad_id == cfg_slice_id && o == int'(port))) begin
          mask[o] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // CYCLE MODEL
  logic                      m_rst_q = 1'b0;
  logic                      m_checking = 1'b0;
  logic                      s1_valid, s2_valid;
  logic [ENTRY_BITS-1:0]     s1_entry, s2_entry;
  logic                      s1_phase, s2_phase;
  logic [CLASS_BITS-1:0]     s1_class, s2_class;
  logic [MLID_BITS-1:0]      s1_mlid;
  logic [SL_BITS-1:0]        s1_sl;
  logic [PORT_BITS-1:0]      s1_port;
  logic [Q-1:0]              s2_mask;
  logic [Q-1:0][2:0]         s2_vl;
  logic [N-1:0][Q-1:0]       m_pend, m_acc, m_fired;
  logic [N-1:0][Q-1:0][2:0]  m_vl;
  logic [N-1:0][1:0]         m_class;
  logic [N-1:0]              m_phase, m_released, m_last;
  logic [Q-1:0]              m_held;
  int                        m_ptr [Q];
  logic [Q-1:0][VLS-1:0]     m_credit;
  logic                      m_read;
  logic [ENTRY_BITS-1:0]     m_read_entry;
  logic [Q-1:0]              m_accept;
  logic [Q-1:0][2:0]         m_accept_vl;
  logic [N-1:0]              m_stat_done, m_stat_held, m_stat_phase;
  logic [Q-1:0]              m_fire_mask;

  always @(posedge core_clk) begin
    int                   grant [Q];
    logic [N-1:0][Q-1:0]  pend_n, acc_n, fired_n;
    logic [Q-1:0]         held_n;
    logic [Q-1:0]         spent;
    logic [Q-1:0][2:0]    spent_vl;

    // the credit register drops the VL of the accept shown in the cycle ending now
    spent = m_accept;
    spent_vl = m_accept_vl;

    if (!m_rst_q) begin
      s1_valid = 1'b0;
      s2_valid = 1'b0;
      m_pend = '0;
      m_acc = '0;
      m_fired = '0;
      m_phase = '0;
      m_released = '0;
      m_held = '0;
      for (int o = 0; o < Q; o++) m_ptr[o] = 0;
      m_read = 1'b0;
      m_accept = '0;
      m_stat_done = '1;
      m_stat_held = '0;
      m_stat_phase = '0;
      m_fire_mask = '0;
    end else begin
      // arbitration: highest class, then the first entry at or after the pointer
      for (int o = 0; o < Q; o++) begin
        grant[o] = -1;
        if (!m_held[o]) begin
          for (int c = 3; c >= 0 && grant[o] < 0; c--) begin
            for (int i = 0; i < N && grant[o] < 0; i++) begin
              int e;
              e = (m_ptr[o] + i) % N;
              if (m_pend[e][o] && m_credit[o][m_vl[e][o]] && m_class[e] == 2'(c)) grant[o] = e;
            end
          end
        end
      end

      pend_n = m_pend;
      acc_n = m_acc;
      held_n = m_held;
      for (int e = 0; e < N; e++) begin
        if (m_released[e]) begin
          acc_n[e] = '0;
          if (m_last[e]) pend_n[e] = '0;
        end
      end
      for (int o = 0; o < Q; o++) begin
        for (int e = 0; e < N; e++) begin
          if ((rel_fire[e] || m_released[e]) && m_acc[e][o]) held_n[o] = 1'b0;
        end
        if (grant[o] >= 0) begin
          pend_n[grant[o]][o] = 1'b0;
          acc_n[grant[o]][o] = 1'b1;
          held_n[o] = 1'b1;
          m_ptr[o] = (grant[o] + 1) % N;
        end
        m_accept[o] = grant[o] >= 0 && rst_n;
        m_accept_vl[o] = (grant[o] >= 0) ? m_vl[grant[o]][o] : 3'd0;
      end

      // fired rows and readout
      fired_n = m_fired;
      m_fire_mask = m_read ? m_fired[m_read_entry] : '0;
      if (m_read) fired_n[m_read_entry] = '0;
      for (int e = 0; e < N; e++) begin
        if (m_released[e]) fired_n[e] = fired_n[e] | m_acc[e];
      end

      // status from the table before the edge
      for (int e = 0; e < N; e++) begin
        m_stat_done[e] = m_pend[e] == '0;
        m_stat_held[e] = m_acc[e] != '0;
      end
      m_stat_phase = m_phase;

      // lookup write
      if (s2_valid) begin
        pend_n[s2_entry] = s2_mask;
        acc_n[s2_entry] = '0;
        m_phase[s2_entry] = s2_phase;
        m_class[s2_entry] = s2_class;
        m_vl[s2_entry] = s2_vl;
      end

      m_pend = pend_n;
      m_acc = acc_n;
      m_held = held_n;
      m_fired = fired_n;

      // lookup pipeline
      s2_valid = s1_valid;
      if (s1_valid) begin
        s2_entry = s1_entry;
        s2_phase = s1_phase;
        s2_class = s1_class;
        s2_mask = lookup_mask(s1_mlid, s1_port, s1_sl);
        for (int o = 0; o < Q; o++) s2_vl[o] = image[4][{s1_port, s1_sl}][4*o +: 3];
      end
      s1_valid = alloc_valid;
      m_released = rel_fire;
      m_read = fire_valid;
    end

    s1_entry = alloc_entry;
    s1_phase = alloc_phase;
    s1_class = alloc_class;
    s1_mlid = alloc_mlid;
    s1_sl = alloc_sl;
    s1_port = alloc_port;
    m_last = rel_last;
    m_read_entry = fire_entry;
    for (int o = 0; o < Q; o++) begin
      m_credit[o] = out_credit[o*VLS +: VLS];
      if (spent[o]) m_credit[o][spent_vl[o]] = 1'b0;
    end
    m_checking = m_rst_q;
    m_rst_q = rst_n;
  end

  // Some output will accept on the next edge, from the model state between edges.
  function automatic logic accept_coming();
    for (int o = 0; o < Q; o++) begin
      for (int e = 0; e < N; e++) begin
        if (!m_held[o] && m_pend[e][o] && m_credit[o][m_vl[e][o]]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // COMPARE
  always @(negedge core_clk) begin
    if (m_checking) begin
      checks++;
      for (int o = 0; o < Q; o++) begin
        if (out_accept[o] !== m_accept[o] || (m_accept[o] && out_accept_vl[o*3 +: 3] !== m_accept_vl[o])) begin
          errors++;
          if (errors < 20) $display("%0t: output %0d accept %b vl %0d, model %b vl %0d", $time, o, out_accept[o],
                                    out_accept_vl[o*3 +: 3], m_accept[o], m_accept_vl[o]);
        end
      end
      if (stat_done !== m_stat_done || stat_held !== m_stat_held || stat_phase !== m_stat_phase) begin
        errors++;
        if (errors < 20) $display("%0t: status %h %h %h, model %h %h %h", $time, stat_done, stat_held, stat_phase,
                                  m_stat_done, m_stat_held, m_stat_phase);
      end
      if (fire_mask !== m_fire_mask) begin
        errors++;
        if (errors < 20) $display("%0t: fire_mask %h, model %h", $time, fire_mask, m_fire_mask);
      end
    end
  end

  // STIMULUS HELPERS
  // Pins change on the falling edge and are sampled on the next rising edge (edge E(n) ends cycle n).
  logic background = 1'b0;

  task automatic cycle();
    @(negedge core_clk);
  endtask


  task automatic fail(input string what);
    errors++;
    $display("%0t: %s", $time, what);
  endtask

  task automatic window(input logic write, input int macro, input int addr, input logic [63:0] wdata,
                        output logic [63:0] rdata);
    int wait_cycles;
    cfg_tbl_valid = 1'b1;
    cfg_tbl_write = write;
    cfg_tbl_macro = MACRO_BITS'(macro);
    cfg_tbl_addr = TABLE_ADDR_BITS'(addr);
    cfg_tbl_wdata = wdata;
    if (write && macro < 5) image[macro][addr] = wdata;
    if (background) release_control();
    cycle();
    cfg_tbl_valid = 1'b0;
    cfg_tbl_wdata = {$urandom(), $urandom()};
    wait_cycles = 1;
    while (!cfg_tbl_ack && wait_cycles < 10) begin
      if (background) release_control();
      cycle();
      wait_cycles++;
    end
    if (wait_cycles != 3) fail($sformatf("window ack %0d edges after the command, expected 3", wait_cycles));
    rdata = cfg_tbl_rdata;
    if (!write && macro < 5 && rdata !== image[macro][addr]) fail($sformatf("window read %0d/%0d %h, image %h",
                                                                            macro, addr, rdata, image[macro][addr]));
    if (background) release_control();
    cycle();
    if (cfg_tbl_ack) fail("window ack longer than one cycle");
  endtask

  task automatic allocate(input int entry, input logic phase, input logic [15:0] mlid, input int port,
                          input int sl, input int cls);
    alloc_valid = 1'b1;
    alloc_entry = ENTRY_BITS'(entry);
    alloc_phase = phase;
    alloc_mlid = mlid;
    alloc_port = PORT_BITS'(port);
    alloc_sl = SL_BITS'(sl);
    alloc_class = CLASS_BITS'(cls);
  endtask

  // RELEASE CONTROL
  // A small stand-in for the top: releases by the status rules, reads the fired masks,
  // and returns entries for reuse.
  logic          busy [N];
  logic          phase_of [N];
  logic [Q-1:0]  expected [N];
  logic [Q-1:0]  collected [N];
  logic          last_sent [N];
  int            quiet [N];
  int            timer [N];
  int            hold_time = 8;
  int            readout_queue [$];
  logic          readout_is_last [$];
  int            read_sent = -1;
  logic          read_sent_last;
  int            read_pending = -1;
  logic          read_pending_last;
  int            completed = 0;
  int            partials = 0;
  logic          traffic = 1'b0;
  int            alloc_rate = 60;
  int            credit_rate = 85;

  task automatic release_control();
    logic [N-1:0] fire;
    logic [N-1:0] last;
    fire = '0;
    last = '0;

    // fired mask of the readout sent on the previous falling edge
    if (read_pending >= 0) begin
      if ((fire_mask & collected[read_pending]) != '0) fail($sformatf("entry %0d fired twice %h", read_pending, fire_mask));
      collected[read_pending] |= fire_mask;
      if (read_pending_last) begin
        if (collected[read_pending] !== expected[read_pending]) begin
          fail($sformatf("entry %0d fired %h, lookup mask %h", read_pending, collected[read_pending],
                         expected[read_pending]));
        end
        busy[read_pending] = 1'b0;
        completed++;
      end
    end
    read_pending = read_sent;
    read_pending_last = read_sent_last;
    read_sent = -1;

    for (int e = 0; e < N; e++) begin
      if (quiet[e] > 0) quiet[e]--;
      if (busy[e] && !last_sent[e] && stat_phase[e] == phase_of[e]) begin
        if (stat_held[e] && quiet[e] == 0 && timer[e] < 0) timer[e] = hold_time;
        if (timer[e] > 0) timer[e]--;
        if (timer[e] == 0 && !stat_held[e] && quiet[e] == 0) timer[e] = -1;
        if (stat_done[e]) begin
          fire[e] = 1'b1;
          last[e] = 1'b1;
          last_sent[e] = 1'b1;
        end else if (timer[e] == 0 && stat_held[e] && quiet[e] == 0) begin
          fire[e] = 1'b1;
          timer[e] = hold_time;
          quiet[e] = 5;
          partials++;
        end
      end
    end
    rel_fire = fire;
    rel_last = last;

    // one readout a cycle, from the cycle after the release
    fire_valid = 1'b0;
    if (readout_queue.size() > 0) begin
      read_sent = readout_queue.pop_front();
      read_sent_last = readout_is_last.pop_front();
      fire_valid = 1'b1;
      fire_entry = ENTRY_BITS'(read_sent);
    end
    for (int e = 0; e < N; e++) begin
      if (fire[e]) begin
        readout_queue.push_back(e);
        readout_is_last.push_back(last[e]);
      end
    end
  endtask

  task automatic traffic_step();
    int entry;
    logic [15:0] mlid;
    int port;
    int sl;
    alloc_valid = 1'b0;
    if (traffic && $urandom_range(99) < alloc_rate) begin
      entry = -1;
      for (int e = N - 1; e >= 0; e--) if (!busy[e]) entry = e;
      if (entry >= 0) begin
        mlid = ($urandom_range(15) == 0) ? 16'(32'hB000 + $urandom_range(4095)) : 16'(32'hC000 + $urandom_range(255));
        port = $urandom_range(15);
        sl = $urandom_range(15);
        phase_of[entry] = ~phase_of[entry];
        busy[entry] = 1'b1;
        last_sent[entry] = 1'b0;
        timer[entry] = -1;
        quiet[entry] = 0;
        collected[entry] = '0;
        expected[entry] = lookup_mask(mlid, PORT_BITS'(port), SL_BITS'(sl));
        allocate(entry, phase_of[entry], mlid, port, sl, $urandom_range(3));
      end
    end
    for (int i = 0; i < Q * VLS; i++) out_credit[i] = $urandom_range(99) < credit_rate;
  endtask

  // DIRECTED LOOP CHECK
  // Output 3 is held by entry 0; a release registered at the input on E(4) frees it so that
  // entry 1, waiting on it, is accepted on E(5); the readout after the release returns output 3.
  task automatic loop_check();
    int edge_count;
    logic [63:0] unused;
    window(1'b1, 0, 8'h01, 64'h0000_0000_0000_0008 << 4, unused);   // MLID 0xC011: output 3
    for (int k = 1; k < 4; k++) window(1'b1, k, 8'h01, 64'h0, unused);
    window(1'b1, 4, 8'h00, 64'h0, unused);                         // port 0, SL 0: all VL 0
    allocate(0, 1'b1, 16'hC011, 0, 0, 1);
    cycle();
    alloc_valid = 1'b0;
    edge_count = 1;
    while (!out_accept[3] && edge_count < 10) begin
      cycle();
      edge_count++;
    end
    if (edge_count != 4) fail($sformatf("accept on the %0dth edge from the allocation, expected the 4th", edge_count));
    allocate(1, 1'b1, 16'hC011, 0, 0, 1);
    cycle();
    alloc_valid = 1'b0;
    cycle();
    cycle();
    rel_fire = N'(1);
    cycle();
    rel_fire = '0;
    fire_valid = 1'b1;
    fire_entry = '0;
    if (out_accept[3]) fail("output 3 accepted before the release");
    cycle();
    fire_valid = 1'b0;
    if (!out_accept[3]) fail("output 3 not accepted on E(5)");
    cycle();
    if (fire_mask !== 16'h0008) fail($sformatf("readout of entry 0 %h, expected 0008", fire_mask));
    if (stat_held[0] || !stat_held[1]) fail("held status after the release");
    // release entry 1 as last and read it out
    cycle();
    rel_fire = N'(2);
    rel_last = N'(2);
    cycle();
    rel_fire = '0;
    rel_last = '0;
    fire_valid = 1'b1;
    fire_entry = ENTRY_BITS'(1);
    cycle();
    fire_valid = 1'b0;
    cycle();
    if (fire_mask !== 16'h0008) fail($sformatf("readout of entry 1 %h, expected 0008", fire_mask));
    repeat (4) cycle();
    phase_of[0] = 1'b1;
    phase_of[1] = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] word;
    for (int e = 0; e < N; e++) begin
      busy[e] = 1'b0;
      phase_of[e] = 1'b0;
      last_sent[e] = 1'b0;
      quiet[e] = 0;
      timer[e] = -1;
    end
    repeat (10) cycle();
    rst_n = 1'b1;
    repeat (4) cycle();

    // reset state
    if (stat_done !== '1 || stat_held !== '0 || stat_phase !== '0 || out_accept !== '0) fail("reset state");

    loop_check();

    // tables: masks for MLIDs 0xC000 to 0xC0FF, the full SL-to-VL map, a few read back
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 16; a++) begin
        window(1'b1, k, a, {$urandom(), $urandom()} & {$urandom(), $urandom()}, word);
      end
    end
    for (int a = 0; a < 256; a++) begin
      logic [63:0] map;
      for (int o = 0; o < Q; o++) map[4*o +: 4] = ($urandom_range(9) == 0) ? 4'(8 + $urandom_range(7)) : 4'($urandom_range(7));
      window(1'b1, 4, a, map, word);
    end
    for (int i = 0; i < 20; i++) begin
      int k;
      k = $urandom_range(4);
      window(1'b0, k, (k == 4) ? $urandom_range(255) : $urandom_range(15), 64'h0, word);
    end
    window(1'b0, 6, 0, 64'h0, word);

    // random traffic, with a table change and a slice number change in the middle
    traffic = 1'b1;
    for (int n = 0; n < CYCLES; n++) begin
      if (n == CYCLES / 2) begin
        // allocations stop while entries in flight go on
        traffic = 1'b0;
        alloc_valid = 1'b0;
        background = 1'b1;
        release_control();
        cycle();
        window(1'b0, 2, 3, 64'h0, word);
        window(1'b1, 2, 3, word ^ 64'hFFFF_0000_0000_FFFF, word);
        background = 1'b0;
        cfg_slice_id = 2'd1;
        hold_time = 16;
        credit_rate = 60;
        traffic = 1'b1;
      end
      traffic_step();
      release_control();
      cycle();
    end

    // core reset in mid-traffic: no accept from the first edge that sees the pin low, status
    // back to its reset values, tables kept, and a window access and an allocation in the
    // first cycle after the reset ends
    for (int n = 0; n < 100 && !accept_coming(); n++) begin
      traffic_step();
      release_control();
      cycle();
    end
    if (!accept_coming()) fail("no accept to meet the reset edge");
    rst_n = 1'b0;
    alloc_valid = 1'b0;
    rel_fire = '0;
    rel_last = '0;
    fire_valid = 1'b0;
    traffic = 1'b0;
    for (int n = 0; n < 10; n++) begin
      cycle();
      if (out_accept !== '0) fail("accept while the reset is in force");
    end
    if (stat_done !== '1 || stat_held !== '0 || stat_phase !== '0 || fire_mask !== '0) fail("status during reset");
    for (int e = 0; e < N; e++) begin
      busy[e] = 1'b0;
      phase_of[e] = 1'b0;
    end
    readout_queue.delete();
    readout_is_last.delete();
    read_sent = -1;
    read_pending = -1;
    rst_n = 1'b1;
    cycle();
    window(1'b0, 4, 17, 64'h0, word);
    traffic = 1'b1;
    for (int n = 0; n < CYCLES / 4; n++) begin
      traffic_step();
      release_control();
      cycle();
    end

    // drain
    traffic = 1'b0;
    alloc_valid = 1'b0;
    out_credit = '1;
    for (int n = 0; n < 400; n++) begin
      release_control();
      cycle();
    end
    for (int e = 0; e < N; e++) if (busy[e]) fail($sformatf("entry %0d never completed", e));

    $display("quadrant unit test: %0d descriptors, %0d partial releases, %0d cycles compared",
             completed, partials, checks);
    if (completed < 1000) fail("too few descriptors completed");
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $error("quadrant unit test failed with %0d errors", errors);
    $finish;
  end

endmodule
