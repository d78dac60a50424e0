`timescale 1ns/1ps

module mcf_slice_tb;
  import mcf_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] SLICE_INFO    = 12'h000;
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] SLICE_ID      = 12'h008;
  localparam logic [11:0] HOLD_TIME     = 12'h00C;
  localparam logic [11:0] GRADE         = 12'h010;
  localparam logic [11:0] DESC_COUNT    = 12'h020;
  localparam logic [11:0] LAST_COUNT    = 12'h024;
  localparam logic [11:0] PARTIAL_COUNT = 12'h028;
  localparam logic [11:0] TABLE_ADDR    = 12'h040;
  localparam logic [11:0] TABLE_DATA_LO = 12'h044;
  localparam logic [11:0] TABLE_DATA_HI = 12'h048;
  localparam logic [11:0] TABLE_CMD     = 12'h04C;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] GRADE_RESET = 32'h0020_1006;

  localparam int AXI_TIMEOUT = 400;           // csr cycles
  localparam int DRAIN_TIMEOUT = 4000;        // core cycles
  localparam int WORKLOAD_WARMUP = 1024;
  localparam int WORKLOAD_WINDOW = 8192;
  localparam int LINE_RATE_WARMUP = 1024;
  localparam int LINE_RATE_WINDOW = 4096;
  localparam int WATCHDOG_CYCLES = 60000;

  // PROFILES
  localparam int CREDIT_ALL = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_DIRECT = 2;
  localparam int CREDIT_LINK = 3;
  localparam int LENGTH_KB = 0;
  localparam int LENGTH_RANDOM = 1;

  // CLOCKS, RESETS AND PORTS
  real period_ns;
  logic core_clk;
  logic csr_clk;
  logic core_rst_n;
  logic csr_rst_n;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic [PORTS-1:0] desc_valid;
  logic [PORTS-1:0] desc_ready;
  logic [PORTS*MLID_BITS-1:0] desc_mlid;
  logic [PORTS*SL_BITS-1:0] desc_sl;
  logic [PORTS*LENGTH_BITS-1:0] desc_length;
  logic [PORTS*HANDLE_BITS-1:0] desc_handle;

  logic [OUTPUTS*VLS-1:0] out_credit;
  logic [OUTPUTS-1:0] out_accept;
  logic [OUTPUTS*VL_BITS-1:0] out_accept_vl;
  logic [OUTPUTS*ENTRY_BITS-1:0] out_accept_entry;

  logic disp_valid;
  logic disp_last;
  logic [HANDLE_BITS-1:0] disp_handle;
  logic [LENGTH_BITS-1:0] disp_length;
  logic [INGRESS_BITS-1:0] disp_ingress;
  logic [ENTRY_BITS-1:0] disp_entry;
  logic [OUTPUTS-1:0] disp_mask;

  logic axil_awvalid;
  logic axil_awready;
  logic [CSR_ADDR_BITS-1:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [CSR_DATA_BITS-1:0] axil_wdata;
  logic [CSR_DATA_BITS/8-1:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [CSR_ADDR_BITS-1:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [CSR_DATA_BITS-1:0] axil_rdata;
  logic [1:0] axil_rresp;

  mcf_slice dut (
    .core_clk      (core_clk),
    .csr_clk       (csr_clk),
    .core_rst_n    (core_rst_n),
    .csr_rst_n     (csr_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_mlid     (desc_mlid),
    .desc_sl       (desc_sl),
    .desc_length   (desc_length),
    .desc_handle   (desc_handle),
    .out_credit    (out_credit),
    .out_accept    (out_accept),
    .out_accept_vl (out_accept_vl),
    .out_accept_entry (out_accept_entry),
    .disp_valid    (disp_valid),
    .disp_last     (disp_last),
    .disp_handle   (disp_handle),
    .disp_length   (disp_length),
    .disp_ingress  (disp_ingress),
    .disp_entry    (disp_entry),
    .disp_mask     (disp_mask),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp)
  );

  mcf_ref_model model;

  // BENCH STATE
  string test_name;
  int unsigned seed;
  int unsigned rng;
  int errors;
  int printed;
  longint cycle;                              // core samples; advances by NBA
  bit judge;
  bit trace_axi;
  string inject;                              // bench self-test: corrupt one observation
  longint dispatch_count;
  bit injected;
  longint accept_count;
  int trace_output;

  // Traffic
  logic [PORTS-1:0] gen_on;
  int valid_percent;
  int length_mode;
  logic [19:0] pool [PORTS][$];               // {sl, mlid} pairs a link may send
  logic [19:0] script [PORTS][$];
  logic [15:0] next_handle;
  longint last_transfer [PORTS];
  logic [PORTS-1:0] edge_taken;               // transfers on the last edge

  // Offers at line rate: packets that each ingress port has for its link
  bit line_rate;
  longint next_offer [PORTS];
  int offers_waiting [PORTS];
  int longest_link_queue;
  longint window_offered;

  // Credit
  int credit_mode;
  logic [OUTPUTS*VLS-1:0] credit_target;
  int credit_flip_per_cycle;
  logic [OUTPUTS-1:0] outputs_off;

  // Link credit: packets each output link can still take on each VL
  int link_room [OUTPUTS][VLS];
  int link_capacity;
  int link_return_low;                        // cycles from an accept, or its dispatch, to its credit's return
  int link_return_high;
  bit link_return_on_dispatch;                // the packet leaves only once a dispatch has named it
  longint link_return_at [$];
  int link_return_flag [$];
  longint link_accepts;
  longint link_overruns;

  // Entries each output has still to accept, with their classes and the VLs that name them
  bit order_waiting [OUTPUTS][ENTRIES];
  int order_class [OUTPUTS][ENTRIES];
  int order_vl [OUTPUTS][ENTRIES];
  int order_count [OUTPUTS];
  int order_pointer [OUTPUTS];
  int out_pointer [OUTPUTS];                  // arbiter pointers as the bench knows them

  // Registers as the bench knows them
  int unsigned shadow_slice;
  logic [31:0] shadow_lo;
  logic [31:0] shadow_hi;
  logic [63:0] image [int];
  bit dirty [int];

  // Window of the descriptor links
  bit ready_allowed;
  longint ready_off_at;

  // Resets
  longint core_fall_at;
  longint core_rise_at;
  longint csr_fall_at;
  longint csr_rise_at;
  longint ready_drop_at;
  bit dispatch_at_drop;
  bit dispatch_before_drop;
  bit dispatch_last_sample;
  bit ready_gated_seen;
  bit core_reset_watch;
  longint reset_window_pairs;                 // outputs paired between the fall and the reset acting

  // Measurement
  longint measure_from;
  longint measure_to;
  longint window_taken;
  longint window_last;
  longint window_partial;
  longint window_link_taken [PORTS];

  // AXI bookkeeping
  longint aw_taken_at;
  longint ar_taken_at;
  int bready_delay;
  int rready_delay;

  // CHECK REPORTING
  function automatic void fail(string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR t=%0d %s: %s", cycle, test_name, text);
      printed++;
    end
  endfunction

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCKS
  // csr_clk toggles in the same step as each core_clk rise, so both domains
  // sample before either updates and no delta race is created between them.
  initial begin
    period_ns = 1.205;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    csr_clk = 1'b0;
    #(period_ns);
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // INITIAL VALUES
  initial begin
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_mlid = '0;
    desc_sl = '0;
    desc_length = '0;
    desc_handle = '0;
    out_credit = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    errors = 0;
    printed = 0;
    cycle = 0;
    judge = 1'b0;
    trace_axi = $test$plusargs("trace_axi");
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    dispatch_count = 0;
    injected = 1'b0;
    accept_count = 0;
    if (!$value$plusargs("trace_output=%d", trace_output))
      trace_output = -1;
    gen_on = '0;
    valid_percent = 100;
    length_mode = LENGTH_KB;
    next_handle = 16'h0001;
    credit_mode = CREDIT_ALL;
    credit_target = '1;
    credit_flip_per_cycle = 0;
    outputs_off = '0;
    link_capacity = 1;
    link_return_low = 20;
    link_return_high = 20;
    link_return_on_dispatch = 1'b0;
    link_accepts = 0;
    link_overruns = 0;
    shadow_slice = 0;
    shadow_lo = '0;
    shadow_hi = '0;
    ready_allowed = 1'b0;
    ready_off_at = 0;
    core_fall_at = -1;
    core_rise_at = -1;
    csr_fall_at = -1;
    csr_rise_at = -1;
    ready_drop_at = -1;
    dispatch_at_drop = 1'b0;
    dispatch_before_drop = 1'b0;
    dispatch_last_sample = 1'b0;
    ready_gated_seen = 1'b0;
    core_reset_watch = 1'b0;
    reset_window_pairs = 0;
    measure_from = -1;
    measure_to = -1;
    window_taken = 0;
    window_last = 0;
    window_partial = 0;
    for (int p = 0; p < PORTS; p++)
      window_link_taken[p] = 0;
    aw_taken_at = -1;
    ar_taken_at = -1;
    bready_delay = 0;
    rready_delay = 0;
    for (int p = 0; p < PORTS; p++)
      last_transfer[p] = -10;
    edge_taken = '0;
    line_rate = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      next_offer[p] = 0;
      offers_waiting[p] = 0;
    end
    longest_link_queue = 0;
    window_offered = 0;
  end

  // CORE MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    logic [OUTPUTS*VLS-1:0] credit_next;
    logic [PORTS-1:0] taken;

    cycle <= cycle + 1;
    model.credit_sample(cycle, out_credit);
    taken = desc_valid & desc_ready;
    edge_taken = taken;

    // Offers at line rate
    // Gaps of 16 and 17 cycles in the ratio 3:2 give one packet every 16.4 cycles.
    if (line_rate)
      for (int p = 0; p < PORTS; p++) begin
        if (taken[p] && offers_waiting[p] > 0)
          offers_waiting[p]--;
        if (cycle >= next_offer[p]) begin
          offers_waiting[p]++;
          next_offer[p] += range(1, 5) <= 2 ? 17 : 16;
          if (cycle >= measure_from && cycle < measure_to)
            window_offered++;
        end
        if (cycle >= measure_from && cycle < measure_to && offers_waiting[p] > longest_link_queue)
          longest_link_queue = offers_waiting[p];
      end

    if (judge) begin
      // Transfers
      for (int p = 0; p < PORTS; p++)
        if (taken[p]) begin
          if (!ready_allowed)
            fail($sformatf("link %0d transferred while ENABLE was 0 or the core was in reset", p));
          if (cycle - last_transfer[p] < 2)
            fail($sformatf("link %0d transferred on two edges in a row", p));
          last_transfer[p] = cycle;
          model.take(p, desc_mlid[p*MLID_BITS +: MLID_BITS], desc_sl[p*SL_BITS +: SL_BITS],
                     desc_length[p*LENGTH_BITS +: LENGTH_BITS], desc_handle[p*HANDLE_BITS +: HANDLE_BITS],
                     cycle);
          if (cycle >= measure_from && cycle < measure_to) begin
            window_taken++;
            window_link_taken[p]++;
          end
        end

      // Accepts
      if (trace_output >= 0) begin
        if (out_accept[trace_output])
          $display("trace t=%0d output %0d accept vl %0d entry %0d", cycle, trace_output,
                   out_accept_vl[trace_output*VL_BITS +: VL_BITS], out_accept_entry[trace_output*ENTRY_BITS +: ENTRY_BITS]);
        if (disp_valid && disp_mask[trace_output])
          $display("trace t=%0d output %0d dispatch handle %h entry %0d last %b mask %h", cycle, trace_output,
                   disp_handle, disp_entry, disp_last, disp_mask);
        for (int p = 0; p < PORTS; p++)
          if (taken[p] && model.records.size() > 0 &&
              model.predicted(model.records.size() - 1, 0)[trace_output])
            $display("trace t=%0d output %0d requested by handle %h from link %0d", cycle, trace_output,
                     desc_handle[p*HANDLE_BITS +: HANDLE_BITS], p);
      end
      for (int o = 0; o < OUTPUTS; o++)
        if (out_accept[o]) begin
          int entry;
          entry = out_accept_entry[o*ENTRY_BITS +: ENTRY_BITS];
          accept_count++;
          if (accept_count == 300 && inject == "vl")
            model.accept(o, (out_accept_vl[o*VL_BITS +: VL_BITS] + 1) % 8, entry, cycle);
          else if (!(accept_count == 300 && inject == "drop"))
            model.accept(o, out_accept_vl[o*VL_BITS +: VL_BITS], entry, cycle);
        end

      // Dispatch
      if (disp_valid) begin
        logic [OUTPUTS-1:0] mask;
        logic [HANDLE_BITS-1:0] handle;
        logic [LENGTH_BITS-1:0] length;
        mask = disp_mask;
        handle = disp_handle;
        length = disp_length;
        dispatch_count++;
        if (dispatch_count >= 200 && mask != '0 && !injected) begin
          injected = 1'b1;
          case (inject)
            "mask": mask = mask ^ (mask & -mask);
            "extra": mask = mask | 64'(1) << 63;
            "handle": handle = handle + 16'd1;
            "length": length = length ^ 13'd1;
            default: ;
          endcase
        end
        dr5_ingress_never_in_mask : assert (!disp_mask[disp_ingress])
        else fail($sformatf("dispatch of handle %h names its own ingress port %0d", disp_handle, disp_ingress));
        model.dispatch(disp_last, handle, length, disp_ingress, disp_entry, mask, cycle);
        if (core_reset_watch && cycle > core_fall_at)
          for (int o = 0; o < OUTPUTS; o++)
            reset_window_pairs += longint'(model.paired_vl[o] >= 0);
        if (cycle >= measure_from && cycle < measure_to) begin
          if (disp_last)
            window_last++;
          else
            window_partial++;
        end
      end
    end

    // Core reset window
    if (core_reset_watch) begin
      if (cycle > core_fall_at && ready_drop_at < 0 && !desc_ready[PORTS-1]) begin
        ready_drop_at = cycle;
        dispatch_at_drop = disp_valid;
        dispatch_before_drop = dispatch_last_sample;
      end
      if (ready_drop_at >= 0 && taken != '0)
        fail($sformatf("descriptor transfer at sample %0d, after the idle link's ready fell at %0d", cycle,
                       ready_drop_at));
      if (cycle == core_fall_at + 5)
        model.core_reset();
      if (cycle >= core_fall_at + 4 && taken != '0)
        fail("descriptor transfer four or more edges after the core reset fell");
      if (cycle >= core_fall_at + 5 && (core_rise_at < 0 || cycle <= core_rise_at + 2)) begin
        if (desc_ready != '0 || disp_valid || out_accept != '0)
          fail("desc_ready, disp_valid or out_accept raised while the core reset was in force");
      end
    end
    dispatch_last_sample = disp_valid;
    if (core_reset_watch && cycle == core_fall_at + 4)
      ready_off_at = cycle;
    if (judge && ready_off_at >= 0 && cycle >= ready_off_at) begin
      ready_allowed = 1'b0;
      if (desc_ready != '0 && !(core_reset_watch && cycle < core_fall_at + 5))
        fail("desc_ready raised while ENABLE was 0");
    end

    // Link drivers
    for (int p = 0; p < PORTS; p++) begin
      if (desc_valid[p] && !taken[p])
        continue;
      if (script[p].size() > 0 ||
          (gen_on[p] && pool[p].size() > 0 && (line_rate ? offers_waiting[p] > 0 : range(1, 100) <= valid_percent))) begin
        logic [19:0] item;
        logic [12:0] length;
        if (script[p].size() > 0)
          item = script[p].pop_front();
        else
          item = pool[p][range(0, pool[p].size() - 1)];
        length = length_mode == LENGTH_KB ? 13'd1024 : 13'(random32());
        desc_valid[p] <= 1'b1;
        desc_mlid[p*MLID_BITS +: MLID_BITS] <= item[15:0];
        desc_sl[p*SL_BITS +: SL_BITS] <= item[19:16];
        desc_length[p*LENGTH_BITS +: LENGTH_BITS] <= length;
        desc_handle[p*HANDLE_BITS +: HANDLE_BITS] <= next_handle;
        next_handle = next_handle + 16'd1;
      end
      else
        desc_valid[p] <= 1'b0;
    end

    // Link credit
    // The link takes each accept off its count on the edge that samples it and drives the
    // new flag from that edge on. An accept on a VL with a count of 0 overruns the link.
    if (credit_mode == CREDIT_LINK) begin
      for (int o = 0; o < OUTPUTS; o++)
        if (out_accept[o]) begin
          int vl;
          vl = out_accept_vl[o*VL_BITS +: VL_BITS];
          link_accepts++;
          if (link_room[o][vl] == 0) begin
            link_overruns++;
            fail($sformatf("output %0d accepted on VL %0d with no credit left at the link", o, vl));
          end
          else begin
            link_room[o][vl]--;
            if (!link_return_on_dispatch) begin
              link_return_at.push_back(cycle + range(link_return_low, link_return_high));
              link_return_flag.push_back(o * VLS + vl);
            end
          end
        end
      if (link_return_on_dispatch && judge && disp_valid)
        for (int o = 0; o < OUTPUTS; o++)
          if (model.paired_vl[o] >= 0) begin
            link_return_at.push_back(cycle + range(link_return_low, link_return_high));
            link_return_flag.push_back(o * VLS + model.paired_vl[o]);
          end
      for (int i = link_return_at.size() - 1; i >= 0; i--)
        if (link_return_at[i] <= cycle) begin
          if (link_room[link_return_flag[i] / VLS][link_return_flag[i] % VLS] < link_capacity)
            link_room[link_return_flag[i] / VLS][link_return_flag[i] % VLS]++;
          link_return_at.delete(i);
          link_return_flag.delete(i);
        end
    end

    // Credit driver
    case (credit_mode)
      CREDIT_ALL: credit_next = '1;
      CREDIT_RANDOM: begin
        credit_next = out_credit;
        for (int i = 0; i < credit_flip_per_cycle; i++) begin
          int flag;
          flag = range(0, OUTPUTS * VLS - 1);
          credit_next[flag] = range(0, 99) < 60;
        end
        for (int o = 0; o < OUTPUTS; o++)
          if (outputs_off[o])
            credit_next[o*VLS +: VLS] = '0;
      end
      CREDIT_LINK:
        for (int o = 0; o < OUTPUTS; o++)
          for (int v = 0; v < VLS; v++)
            credit_next[o*VLS + v] = link_room[o][v] > 0;
      default: credit_next = credit_target;
    endcase
    out_credit <= credit_next;
  end

  // AXI MONITOR
  // Ready and valid rules of the slave, checked on every csr edge.
  logic prev_awready;
  logic prev_bvalid;
  logic prev_rvalid;
  logic [1:0] prev_bresp;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  logic prev_bready;
  logic prev_rready;
  int writes_waiting;
  int reads_waiting;
  initial begin
    writes_waiting = 0;
    reads_waiting = 0;
    prev_awready = 1'b0;
    prev_bvalid = 1'b0;
    prev_rvalid = 1'b0;
    prev_bresp = '0;
    prev_rresp = '0;
    prev_rdata = '0;
    prev_bready = 1'b0;
    prev_rready = 1'b0;
  end

  always @(posedge csr_clk) begin
    if (trace_axi)
      $display("axi t=%0d aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h", cycle, axil_awvalid, axil_awready,
               axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_bresp, axil_arvalid, axil_arready,
               axil_rvalid, axil_rready, axil_rresp, axil_rdata);
    if (judge) begin
      if (axil_awready !== axil_wready)
        fail("axil_awready and axil_wready differ");
      if (axil_awready && prev_awready)
        fail("axil_awready held for more than one cycle");
      if (prev_bvalid && !prev_bready && (!axil_bvalid || axil_bresp != prev_bresp))
        fail("B response dropped or changed before bready");
      if (prev_rvalid && !prev_rready && (!axil_rvalid || axil_rresp != prev_rresp || axil_rdata != prev_rdata))
        fail("R response dropped or changed before rready");
      if (axil_rvalid && axil_rresp == SLVERR && axil_rdata != '0)
        fail($sformatf("SLVERR read returned data %h", axil_rdata));
      if (axil_bvalid && writes_waiting == 0)
        fail("B response with no write waiting for one");
      if (axil_rvalid && reads_waiting == 0)
        fail("R response with no read waiting for one");
      if (core_fall_at >= 0 && cycle >= core_fall_at + 5 && (core_rise_at < 0 || cycle <= core_rise_at + 2))
        if (axil_awready || axil_wready || axil_arready)
          fail("AXI ready raised while the core reset was in force");
      if (csr_fall_at >= 0 && cycle >= csr_fall_at + 9 && (csr_rise_at < 0 || cycle <= csr_rise_at + 4))
        if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
          fail("AXI ready or response raised while the CSR reset was in force");
    end
    if (axil_awvalid && axil_awready && axil_wvalid && axil_wready)
      writes_waiting++;
    if (axil_bvalid && axil_bready && writes_waiting > 0)
      writes_waiting--;
    if (axil_arvalid && axil_arready)
      reads_waiting++;
    if (axil_rvalid && axil_rready && reads_waiting > 0)
      reads_waiting--;
    if (csr_fall_at >= 0 && cycle >= csr_fall_at + 9 && csr_rise_at < 0) begin
      writes_waiting = 0;
      reads_waiting = 0;
    end
    prev_awready = axil_awready;
    prev_bvalid = axil_bvalid;
    prev_rvalid = axil_rvalid;
    prev_bresp = axil_bresp;
    prev_rresp = axil_rresp;
    prev_rdata = axil_rdata;
    prev_bready = axil_bready;
    prev_rready = axil_rready;
  end

  // WAITS
  // Tasks drive and sample a quarter period after a rising edge. A process
  // resumed by an edge may otherwise have its nonblocking writes applied
  // before the design samples that same edge.
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic csr_tick();
    @(posedge csr_clk);
    #(period_ns / 4.0);
  endtask

  task automatic csr_cycles(int count);
    repeat (count) csr_tick();
  endtask

  // Sample index of the last rising edge, seen from a task.
  function automatic longint last_edge();
    return cycle - 1;
  endfunction

  // AXI4-LITE MASTER
  task automatic aw_send(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output bit taken);
    int waited;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    waited = 0;
    while (!(axil_awready && axil_wready) && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    taken = waited < AXI_TIMEOUT;
    csr_tick();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    aw_taken_at = last_edge();
    if (!taken)
      fail($sformatf("write to %h never taken", address));
  endtask

  task automatic b_take(logic [11:0] address, output logic [1:0] response);
    int waited;
    csr_cycles(bready_delay);
    axil_bready = 1'b1;
    waited = 0;
    while (!axil_bvalid && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    response = axil_bresp;
    csr_tick();
    axil_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write to %h got no response", address));
      response = 2'bxx;
    end
  endtask

  task automatic ar_send(logic [11:0] address, output bit taken);
    int waited;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    waited = 0;
    while (!axil_arready && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    taken = waited < AXI_TIMEOUT;
    csr_tick();
    axil_arvalid = 1'b0;
    ar_taken_at = last_edge();
    if (!taken)
      fail($sformatf("read of %h never taken", address));
  endtask

  task automatic r_take(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    csr_cycles(rready_delay);
    axil_rready = 1'b1;
    waited = 0;
    while (!axil_rvalid && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    data = axil_rdata;
    response = axil_rresp;
    csr_tick();
    axil_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of %h got no response", address));
      data = 'x;
      response = 2'bxx;
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit taken;
    csr_tick();
    aw_send(address, data, strobe, taken);
    response = 2'bxx;
    if (taken)
      b_take(address, response);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    csr_tick();
    ar_send(address, taken);
    data = 'x;
    response = 2'bxx;
    if (taken)
      r_take(address, data, response);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    if (address == CONTROL && data[0] && strobe[0]) begin
      ready_allowed = 1'b1;
      ready_off_at = -1;
    end
    // The model takes a lower hold time at once and a higher one only once
    // the write has completed, so it never expects more than the slice uses.
    if (address == HOLD_TIME && strobe[0] && (data[7:0] < 8 ? 8 : data[7:0]) < model.hold_time)
      model.set_hold(data[7:0] < 8 ? 8 : data[7:0]);
    axil_write(address, data, strobe, response);
    if (response !== expect_response)
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, response, expect_response));
    if (response !== OKAY)
      return;
    if (address == HOLD_TIME && strobe[0])
      model.set_hold(data[7:0] < 8 ? 8 : data[7:0]);
    if (address == CONTROL && !data[0] && strobe[0]) begin
      ready_off_at = cycle + 4;
    end
    if (address == SLICE_ID && strobe[0]) begin
      shadow_slice = data[1:0];
      model.set_slice_id(data[1:0]);
    end
    if (address == TABLE_DATA_LO)
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow_lo[8*b +: 8] = data[8*b +: 8];
    if (address == TABLE_DATA_HI)
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow_hi[8*b +: 8] = data[8*b +: 8];
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expect_response)
      fail($sformatf("read of %h: response %b, expected %b", address, response, expect_response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // TABLE WINDOW
  task automatic table_select(int quadrant, int macro, int address);
    reg_write(TABLE_ADDR, (quadrant << 12) | (macro << 8) | address);
  endtask

  task automatic table_write(int quadrant, int macro, int address, logic [63:0] data,
                             logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    table_select(quadrant, macro, address);
    if (data[31:0] !== shadow_lo)
      reg_write(TABLE_DATA_LO, data[31:0]);
    if (data[63:32] !== shadow_hi)
      reg_write(TABLE_DATA_HI, data[63:32]);
    if (macro <= 4)
      model.table_write_begin(quadrant, macro, address, data);
    axil_write(TABLE_CMD, 32'd2, 4'hF, response);
    if (response !== expect_response)
      fail($sformatf("table write q%0d m%0d a%0h: response %b, expected %b", quadrant, macro, address,
                     response, expect_response));
    if (macro <= 4)
      model.table_write_end(quadrant, macro, address, response === OKAY);
  endtask

  task automatic table_read(int quadrant, int macro, int address, output logic [63:0] data,
                            input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    table_select(quadrant, macro, address);
    axil_write(TABLE_CMD, 32'd1, 4'hF, response);
    if (response !== expect_response)
      fail($sformatf("table read q%0d m%0d a%0h: response %b, expected %b", quadrant, macro, address,
                     response, expect_response));
    reg_read(TABLE_DATA_LO, data[31:0]);
    reg_read(TABLE_DATA_HI, data[63:32]);
    shadow_lo = data[31:0];
    shadow_hi = data[63:32];
  endtask

  // TABLE IMAGE
  function automatic void image_touch(int key);
    if (!image.exists(key)) begin
      image[key] = '0;
      dirty[key] = 1'b1;
    end
  endfunction

  function automatic void set_mask(logic [15:0] mlid, logic [63:0] mask);
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 4; k++) begin
        int key;
        logic [63:0] word;
        key = mcf_ref_model::word_key(q, k, mlid[11:4]);
        image_touch(key);
        word = image[key];
        word[4 * mlid[3:0] +: 4] = mask[16 * q + 4 * k +: 4];
        if (word !== image[key])
          dirty[key] = 1'b1;
        image[key] = word;
      end
  endfunction

  function automatic logic [63:0] image_mask(logic [15:0] mlid);
    logic [63:0] mask;
    mask = '0;
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 4; k++)
        mask[16 * q + 4 * k +: 4] = image[mcf_ref_model::word_key(q, k, mlid[11:4])][4 * mlid[3:0] +: 4];
    return mask;
  endfunction

  function automatic void set_vl_word(int quadrant, int port, int sl, logic [63:0] word);
    int key;
    key = mcf_ref_model::word_key(quadrant, 4, {port[3:0], sl[3:0]});
    if (!image.exists(key) || image[key] !== word)
      dirty[key] = 1'b1;
    image[key] = word;
  endfunction

  function automatic logic [63:0] random_vl_word(int high_percent);
    logic [63:0] word;
    for (int i = 0; i < 16; i++)
      word[4 * i +: 4] = range(1, 100) <= high_percent ? 4'(range(8, 15)) : 4'(range(0, 7));
    return word;
  endfunction

  function automatic logic [63:0] random_mask(int low, int high, logic [63:0] avoid);
    logic [63:0] mask;
    int count;
    count = range(low, high);
    mask = '0;
    while ($countones(mask) < count) begin
      int o;
      o = range(0, OUTPUTS - 1);
      if (!avoid[o])
        mask[o] = 1'b1;
    end
    return mask;
  endfunction

  // Words are written quadrant by quadrant so that repeated data needs no new TABLE_DATA write.
  task automatic table_flush();
    int keys [$];
    foreach (dirty[key])
      if (dirty[key])
        keys.push_back(key);
    keys.sort() with (image[item]);
    foreach (keys[i]) begin
      int key;
      key = keys[i];
      table_write(key / 2048, (key / 256) % 8, key % 256, image[key]);
      dirty[key] = 1'b0;
    end
  endtask

  // POOLS
  function automatic void pool_clear();
    for (int p = 0; p < PORTS; p++)
      pool[p].delete();
  endfunction

  function automatic void pool_add(int port, logic [15:0] mlid, logic [3:0] sl);
    pool[port].push_back({sl, mlid});
  endfunction

  // Fills the pools with MLIDs whose masks name low..high outputs and never a link's ingress port.
  task automatic build_traffic(int rows, int low, int high, int sls, int high_vl_percent, bit clean,
                               bit distinct = 1'b0);
    logic [15:0] mlids [$];
    logic [63:0] ingress;
    ingress = '0;
    for (int p = 0; p < PORTS; p++)
      ingress[16 * shadow_slice + p] = 1'b1;
    for (int r = 0; r < rows; r++) begin
      int row;
      row = range(0, 255);
      for (int n = 0; n < 16; n++) begin
        logic [15:0] mlid;
        mlid = {4'hC, row[7:0], n[3:0]};
        set_mask(mlid, random_mask(low, high, clean ? ingress : 64'b0));
        mlids.push_back(mlid);
      end
    end
    // Distinct VLs between links on every output let accepts of different
    // links be told apart until they are dispatched, at the cost of a full
    // window write per word.
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < sls; s++) begin
        logic [63:0] offsets;
        offsets = random_vl_word(high_vl_percent);
        for (int p = 0; p < PORTS; p++) begin
          logic [63:0] word;
          word = offsets;
          if (distinct)
            for (int i = 0; i < 16; i++)
              if (offsets[4 * i + 3] == 1'b0)
                word[4 * i +: 4] = 4'((offsets[4 * i +: 4] + p + s) % 8);
          set_vl_word(q, p, s, word);
        end
      end
    pool_clear();
    for (int p = 0; p < PORTS; p++)
      foreach (mlids[i])
        for (int s = 0; s < sls; s++)
          if (!image_mask(mlids[i])[16 * shadow_slice + p] || !clean)
            pool_add(p, mlids[i], s);
  endtask

  // TRAFFIC CONTROL
  task automatic enable();
    reg_write(CONTROL, 32'h1);
  endtask

  task automatic drain(string what);
    int waited;
    gen_on = '0;
    waited = 0;
    while (!traffic_idle() && waited < DRAIN_TIMEOUT) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(20);
    if (waited >= DRAIN_TIMEOUT)
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d descriptors held)", what, DRAIN_TIMEOUT,
                     model.outstanding()));
    model.check_drained(cycle);
  endtask

  task automatic check_counts(string what, bit exact_partials);
    logic [31:0] value;
    reg_read(DESC_COUNT, value);
    if (value !== 32'(model.taken_count))
      fail($sformatf("%s: DESC_COUNT %0d, expected %0d", what, value, model.taken_count));
    reg_read(LAST_COUNT, value);
    if (value !== 32'(model.last_count))
      fail($sformatf("%s: LAST_COUNT %0d, expected %0d", what, value, model.last_count));
    reg_read(PARTIAL_COUNT, value);
    if (exact_partials ? value !== 32'(model.partial_count) : value < 32'(model.partial_count))
      fail($sformatf("%s: PARTIAL_COUNT %0d, %0d partial dispatches seen", what, value, model.partial_count));
  endtask

  task automatic start_slice(int unsigned slice, int hold);
    reg_write(SLICE_ID, slice);
    if (hold >= 0)
      reg_write(HOLD_TIME, hold);
  endtask

  // RESET SEQUENCES
  // The design's assertions are off until both resets have acted, because the
  // registered resets that disable them start unknown, or random in two states.
  task automatic power_on_reset();
    for (int o = 0; o < OUTPUTS; o++)
      out_pointer[o] = 0;
    $assertoff;
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    core_cycles(6);
    $asserton;
    core_cycles(6);
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    core_cycles(8);
    judge = 1'b1;
  endtask

  // DIRECTED SEQUENCES
  function automatic bit traffic_idle();
    if (desc_valid != '0 || model.outstanding() != 0 || model.unmatched() != 0)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (script[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_until(longint limit);
    while (cycle < limit)
      core_cycles(1);
  endtask

  // Sends one descriptor on an otherwise quiet link and returns its record.
  task automatic send_one(int port, logic [15:0] mlid, logic [3:0] sl, output int index);
    int count_before;
    int waited;
    count_before = model.records.size();
    script[port].push_back({sl, mlid});
    waited = 0;
    while (model.records.size() == count_before && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    index = model.records.size() - 1;
    if (waited >= 200)
      fail($sformatf("link %0d did not take its descriptor", port));
  endtask

  task automatic wait_done(int index, int limit, string what);
    int waited;
    waited = 0;
    while (!model.records[index].done && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (!model.records[index].done)
      fail($sformatf("%s: handle %h got no last dispatch in %0d cycles", what, model.records[index].handle, limit));
  endtask

  task automatic wait_partial(int index, int limit, string what);
    int waited;
    waited = 0;
    while (model.records[index].partials == 0 && !model.records[index].done && waited < limit) begin
      core_cycles(1);
      waited++;
    end
  endtask

  function automatic logic [OUTPUTS*VLS-1:0] credit_without(logic [63:0] outputs);
    logic [OUTPUTS*VLS-1:0] flags;
    flags = '1;
    for (int o = 0; o < OUTPUTS; o++)
      if (outputs[o])
        flags[o*VLS +: VLS] = '0;
    return flags;
  endfunction

  function automatic longint first_accept(int index, logic [63:0] outputs);
    longint at;
    at = -1;
    for (int o = 0; o < OUTPUTS; o++)
      if (outputs[o] && model.records[index].accept_at[o] >= 0 && (at < 0 || model.records[index].accept_at[o] < at))
        at = model.records[index].accept_at[o];
    return at;
  endfunction

  function automatic longint latest_accept(int index, logic [63:0] outputs);
    longint at;
    at = -1;
    for (int o = 0; o < OUTPUTS; o++)
      if (outputs[o] && model.records[index].accept_at[o] > at)
        at = model.records[index].accept_at[o];
    return at;
  endfunction

  task automatic print_rates(string prefix, longint window);
    real taken_rate;
    real last_rate;
    real partial_share;
    taken_rate = real'(window_taken) / real'(window);
    last_rate = real'(window_last) / real'(window);
    partial_share = window_last + window_partial == 0 ? 0.0 :
                    real'(window_partial) / real'(window_last + window_partial);
    $display("FIGURE %sdescriptors_per_cycle %0.4f", prefix, taken_rate);
    $display("FIGURE %sreleases_per_cycle %0.4f", prefix, last_rate);
    $display("FIGURE %spartial_release_share %0.4f", prefix, partial_share);
    $display("FIGURE %sdispatches_per_cycle %0.4f", prefix, real'(window_last + window_partial) / real'(window));

    // A partial dispatch is a partial release that could not merge with its entry's last one.
    $display("FIGURE %spartial_dispatches_per_cycle %0.4f", prefix, real'(window_partial) / real'(window));
    $display("FIGURE %spartial_dispatches_per_last_dispatch %0.4f", prefix,
             window_last == 0 ? 0.0 : real'(window_partial) / real'(window_last));
  endtask

  // WORKLOAD
  task automatic test_workload();
    real taken_rate;
    real last_rate;
    int hold;
    if (!$value$plusargs("hold_time=%d", hold))
      hold = -1;
    start_slice(1, hold);
    build_traffic(16, 2, 4, 1, 0, 1'b1, 1'b1);
    table_flush();
    credit_mode = CREDIT_ALL;
    length_mode = LENGTH_KB;
    valid_percent = 100;
    enable();
    measure_from = cycle + 1 + WORKLOAD_WARMUP;
    measure_to = measure_from + WORKLOAD_WINDOW;
    gen_on = '1;
    run_until(measure_to);
    drain("workload");
    check_counts("workload", 1'b0);

    model.check_free_times();
    taken_rate = real'(window_taken) / real'(WORKLOAD_WINDOW);
    last_rate = real'(window_last) / real'(WORKLOAD_WINDOW);
    print_rates("", WORKLOAD_WINDOW);
    $display("FIGURE longest_accept_to_free_cycles %0d", model.free_longest);
    $display("FIGURE accept_to_free_observations %0d", model.free_observed);
    dr2_descriptor_rate : assert (taken_rate >= 0.98)
    else fail($sformatf("descriptors per cycle %0.4f under 0.98", taken_rate));
    dr2_release_rate : assert (last_rate >= 0.98)
    else fail($sformatf("releases per cycle %0.4f under 0.98", last_rate));
    if (model.free_observed < 100)
      fail($sformatf("only %0d accept-to-free times could be observed", model.free_observed));

    // Every link is valid in every cycle, so round robin at the enqueue and
    // the allocation gives each at least half of an equal share.
    begin
      longint fewest;
      longint most;
      fewest = window_link_taken[0];
      most = window_link_taken[0];
      for (int p = 1; p < PORTS; p++) begin
        if (window_link_taken[p] < fewest)
          fewest = window_link_taken[p];
        if (window_link_taken[p] > most)
          most = window_link_taken[p];
      end
      $display("workload: descriptors of one link in the window: %0d to %0d", fewest, most);
      for (int p = 0; p < PORTS; p++)
        if (window_link_taken[p] < window_taken / (2 * PORTS))
          fail($sformatf("link %0d transferred %0d of %0d descriptors in the window", p, window_link_taken[p],
                         window_taken));
    end
  endtask

  // ARBITER ORDER ON EVERY OUTPUT
  // Highest class first, then the first entry at or after the pointer, which
  // moves past each accepted entry.
  function automatic void expect_order(int output_id, int classes [ENTRIES], bit requests [ENTRIES],
                                       int vls [ENTRIES]);
    order_count[output_id] = 0;
    order_pointer[output_id] = out_pointer[output_id];
    for (int n = 0; n < ENTRIES; n++) begin
      order_waiting[output_id][n] = requests[n];
      order_class[output_id][n] = classes[n];
      order_vl[output_id][n] = vls[n];
      order_count[output_id] += int'(requests[n]);
    end
  endfunction

  // Takes the output's next entry, passing over those on skip_vl, or returns -1.
  function automatic int next_order(int output_id, int skip_vl);
    int top;
    int pick;
    top = -1;
    for (int n = 0; n < ENTRIES; n++)
      if (order_waiting[output_id][n] && order_vl[output_id][n] != skip_vl && order_class[output_id][n] > top)
        top = order_class[output_id][n];
    if (top < 0)
      return -1;
    pick = -1;
    for (int step = 0; step < ENTRIES && pick < 0; step++) begin
      int n;
      n = (order_pointer[output_id] + step) % ENTRIES;
      if (order_waiting[output_id][n] && order_vl[output_id][n] != skip_vl && order_class[output_id][n] == top)
        pick = n;
    end
    order_waiting[output_id][pick] = 1'b0;
    order_pointer[output_id] = (pick + 1) % ENTRIES;
    return pick;
  endfunction

  // Credit returns to one output every other cycle, so the outputs take the
  // entries at different times. With pauses, an output also loses all its
  // credit for up to 18 cycles after some of its accepts, which keeps the
  // outputs out of step, so most entries are freed by their hold timers. An
  // output must accept again at most HOLD_TIME + 6 cycles after its last
  // accept or after its credit returns, whichever is later. An accept two
  // cycles after the one before was decided while the arbiter masked that
  // accept's VL, so the entries on that VL are passed over for it.
  task automatic check_orders(logic [OUTPUTS-1:0] outputs, int hold, bit pauses, string what);
    int seen [OUTPUTS];
    longint previous [OUTPUTS];
    int previous_vl [OUTPUTS];
    longint credited [OUTPUTS];
    int paused_until [OUTPUTS];
    longint longest;
    int waited;
    int limit;
    int next;
    bit complete;

    for (int o = 0; o < OUTPUTS; o++) begin
      seen[o] = 0;
      previous[o] = -1;
      previous_vl[o] = -1;
      credited[o] = -1;
      paused_until[o] = -1;
      if (outputs[o])
        credit_target[o*VLS +: VLS] = '0;
    end
    longest = 0;
    waited = 0;
    limit = 2 * OUTPUTS + ENTRIES * (hold + 10 + (pauses ? 18 : 0)) + 400;
    next = 0;
    complete = 1'b0;
    while (!complete && waited < limit) begin
      while (next < OUTPUTS && !outputs[next])
        next++;
      if (waited % 2 == 0 && next < OUTPUTS) begin
        credit_target[next * VLS +: VLS] = '1;
        credited[next] = last_edge();
        next++;
      end
      for (int o = 0; o < OUTPUTS; o++)
        if (paused_until[o] == waited) begin
          credit_target[o*VLS +: VLS] = '1;
          credited[o] = last_edge();
        end
      core_cycles(1);
      waited++;
      complete = 1'b1;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (!outputs[o])
          continue;
        if (out_accept[o]) begin
          int pick;
          pick = next_order(o, previous[o] >= 0 && last_edge() - previous[o] == 2 ? previous_vl[o] : -1);
          if (pick < 0)
            fail($sformatf("%s: output %0d accepted more than %0d entries, or one on the VL it had just accepted", what,
                           o, order_count[o]));
          else if (out_accept_vl[o*VL_BITS +: VL_BITS] != VL_BITS'(order_vl[o][pick]))
            fail($sformatf("%s: accept %0d of output %0d on VL %0d, expected entry %0d (VL %0d)", what, seen[o], o,
                           out_accept_vl[o*VL_BITS +: VL_BITS], pick, order_vl[o][pick]));
          if (previous[o] >= 0) begin
            longint due;
            due = previous[o] + hold + 6;
            if (credited[o] + 6 > due)
              due = credited[o] + 6;
            if (credited[o] <= previous[o] && last_edge() - previous[o] > longest)
              longest = last_edge() - previous[o];
            if (last_edge() > due)
              fail($sformatf("%s: output %0d accepted %0d cycles after its last accept, with requests waiting", what,
                             o, last_edge() - previous[o]));
          end
          previous[o] = last_edge();
          previous_vl[o] = out_accept_vl[o*VL_BITS +: VL_BITS];
          seen[o]++;
          if (pauses && seen[o] < order_count[o] && (o * 5 + seen[o] * 3) % 4 != 0) begin
            credit_target[o*VLS +: VLS] = '0;
            paused_until[o] = waited + (o * 5 + seen[o] * 3) % 4 * 6;
          end
        end
        if (seen[o] < order_count[o])
          complete = 1'b0;
      end
    end
    if (!complete)
      fail($sformatf("%s: not every output accepted every entry", what));
    for (int o = 0; o < OUTPUTS; o++)
      if (outputs[o] && order_count[o] > 0)
        out_pointer[o] = order_pointer[o];
    $display("%s: every output took its entries in order, at most %0d cycles apart with credit, %0d partial dispatches",
             what, longest, model.partial_count);
  endtask

  // Descriptor n of a pass on an idle slice holds entry n and requests every
  // output. Its class is set by the GRADE written before it: a threshold of 0
  // gives class 3, and a threshold of 2, 4 or 8 with both shares 0 gives
  // class 2 to a queue of one. Its SL sets its VL, which differs between entries that an
  // output takes one after the other. Each has an MLID of its own, so no two
  // are of one flow and only class and round robin set the order.
  task automatic every_output_pass(logic [31:0] grades [ENTRIES], bit pauses, string what);
    localparam int LINK = 6;
    localparam int HOLD = 8;
    localparam logic [15:0] MLID = 16'hC7A0;
    int classes [ENTRIES];
    bit requests [ENTRIES];
    int vls [ENTRIES];
    logic [31:0] written;
    int index;

    start_slice(0, HOLD);
    for (int n = 0; n < ENTRIES; n++)
      set_mask(MLID + 16'(n), '1);
    for (int q = 0; q < 4; q++)
      for (int sl = 0; sl < VLS; sl++) begin
        logic [63:0] word;
        for (int i = 0; i < 16; i++)
          word[4 * i +: 4] = 4'((sl + 16 * q + i) % VLS);
        set_vl_word(q, LINK, sl, word);
      end
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = '0;
    enable();
    written = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      classes[n] = grades[n][3:0] == 0 ? 3 : 2;
      if (n == 0 || grades[n] != written)
        reg_write(GRADE, grades[n]);
      written = grades[n];
      send_one(LINK, MLID + 16'(n), 4'(n % VLS), index);
    end
    core_cycles(20);

    requests = '{default: 1'b1};
    for (int o = 0; o < OUTPUTS; o++) begin
      if (o == LINK)
        continue;
      for (int n = 0; n < ENTRIES; n++)
        vls[n] = (n + o) % VLS;
      expect_order(o, classes, requests, vls);
    end
    check_orders(~(64'(1) << LINK), HOLD, pauses, what);
    credit_mode = CREDIT_ALL;
    drain(what);
    reg_write(GRADE, GRADE_RESET);
  endtask

  // The first pass starts from reset, with every pointer at 0, and ends with
  // every pointer at the same entry P (29 at 32 entries). The second gives
  // class 3 to entries P and P + 1 and to entry P - 3 below the pointer, which
  // the outputs reach by wrapping around. The class-2 entries that follow
  // must then start at P - 2, not at 0. Pauses in the second pass leave each
  // entry to its own hold timer.
  task automatic every_output_order();
    logic [31:0] grades [ENTRIES];
    int pointer;
    for (int n = 0; n < ENTRIES; n++)
      grades[n] = (n % 3 == 1) ? 32'(2 << (n / 3 % 3)) : 32'h0;
    every_output_pass(grades, 1'b0, "every output");
    pointer = out_pointer[OUTPUTS - 1];
    for (int n = 0; n < ENTRIES; n++)
      grades[n] = (n == pointer || n == (pointer + 1) % ENTRIES || n == (pointer + ENTRIES - 3) % ENTRIES) ?
                  32'h0 : 32'h2;
    every_output_pass(grades, 1'b1, "every output after a wrap");
  endtask

  task automatic test_wide_masks();
    every_output_order();
    start_slice(1, -1);
    build_traffic(2, 8, 32, 1, 0, 1'b1);
    table_flush();
    credit_mode = CREDIT_ALL;
    valid_percent = 100;
    enable();
    measure_from = cycle + 1 + 512;
    measure_to = measure_from + 2048;
    gen_on = '1;
    run_until(measure_to);
    drain("wide masks");
    check_counts("wide masks", 1'b0);
    print_rates("wide_", 2048);
    line_rate_groups();
  endtask

  // LINE RATE WITH FEW SHARED GROUPS
  // Each link offers a 1 KB packet every 16.4 cycles on average, 0.9756 descriptors a cycle in
  // all, with masks of two to four outputs drawn from 32 groups. A packet that its link has not
  // yet transferred waits at the ingress port. The slice keeps up when the backlog, at the ports
  // and in the slice, grows by at most one descriptor a link over the window, and the window's
  // last dispatches fall short of its offers by at most one a link. The figures bound nothing.
  task automatic line_rate_groups();
    int backlog_before;
    int backlog_after;
    real offered_rate;
    real taken_rate;
    real last_rate;
    bit kept_up;
    int busiest;                              // groups that name the most named output

    start_slice(1, -1);
    build_traffic(2, 2, 4, 1, 0, 1'b1, 1'b1);
    table_flush();

    // The output that most groups name bounds the rate, since each accept holds an output for
    // about five cycles.
    busiest = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      int named;
      named = 0;
      foreach (pool[0][i])
        named += int'(image_mask(pool[0][i][15:0])[o]);
      if (named > busiest)
        busiest = named;
    end

    credit_mode = CREDIT_ALL;
    length_mode = LENGTH_KB;
    window_taken = 0;
    window_last = 0;
    window_partial = 0;
    window_offered = 0;
    longest_link_queue = 0;
    for (int p = 0; p < PORTS; p++) begin
      offers_waiting[p] = 0;
      next_offer[p] = cycle + range(0, 16);
    end
    measure_from = cycle + 1 + LINE_RATE_WARMUP;
    measure_to = measure_from + LINE_RATE_WINDOW;
    line_rate = 1'b1;
    gen_on = '1;

    run_until(measure_from);
    backlog_before = model.outstanding();
    for (int p = 0; p < PORTS; p++)
      backlog_before += offers_waiting[p];
    run_until(measure_to);
    backlog_after = model.outstanding();
    for (int p = 0; p < PORTS; p++)
      backlog_after += offers_waiting[p];

    line_rate = 1'b0;
    gen_on = '0;
    drain("line rate");
    check_counts("line rate", 1'b0);

    offered_rate = real'(window_offered) / real'(LINE_RATE_WINDOW);
    taken_rate = real'(window_taken) / real'(LINE_RATE_WINDOW);
    last_rate = real'(window_last) / real'(LINE_RATE_WINDOW);
    kept_up = backlog_after - backlog_before <= PORTS && window_last + PORTS >= window_offered;
    $display("FIGURE groups32_line_rate_offered_per_cycle %0.4f", offered_rate);
    $display("FIGURE groups32_line_rate_descriptors_per_cycle %0.4f", taken_rate);
    $display("FIGURE groups32_line_rate_releases_per_cycle %0.4f", last_rate);
    $display("FIGURE groups32_line_rate_busiest_output_accepts_per_cycle %0.4f",
             real'(busiest) / real'(pool[0].size()) * offered_rate);
    $display("FIGURE groups32_line_rate_longest_link_queue %0d", longest_link_queue);
    $display("FIGURE groups32_line_rate_backlog_growth %0d", backlog_after - backlog_before);
    $display("FIGURE groups32_line_rate_kept_up %0d", kept_up);
    $display("line rate, 32 groups: %0d descriptors offered in %0d cycles, %0d taken, %0d last dispatches, backlog %0d before and %0d after, %s",
             window_offered, LINE_RATE_WINDOW, window_taken, window_last, backlog_before, backlog_after,
             kept_up ? "kept up" : "fell behind");
  endtask

  // ALLOCATION POINTER FROM RESET
  // A table read holds allocations while links 2 and 5 fill their queues, so
  // the first allocation after reset chooses between two queues of class 2
  // and must take link 2, the first at or after a pointer of 0. The links
  // start two cycles after the read command is taken, and a start of zero
  // to four cycles was seen to land in the hold. Output 20 takes entry 0
  // first, so link 2's descriptor is dispatched first.
  task automatic pointer_from_reset();
    localparam logic [15:0] MLID = 16'hC2A0;
    logic [1:0] response;
    bit taken;
    int first;
    start_slice(0, -1);
    set_mask(MLID, 64'(1) << 20);
    set_vl_word(1, 2, 0, 64'h0);
    set_vl_word(1, 5, 0, 64'h0);
    table_flush();
    credit_mode = CREDIT_ALL;
    enable();
    table_select(1, 4, 8'h20);
    first = model.records.size();
    csr_tick();
    aw_send(TABLE_CMD, 32'd1, 4'hF, taken);
    core_cycles(2);
    script[2].push_back({4'd0, MLID});
    script[5].push_back({4'd0, MLID});
    if (taken)
      b_take(TABLE_CMD, response);
    if (response !== OKAY)
      fail($sformatf("pointer from reset: table read response %b", response));
    shadow_lo = '0;                           // the read word is all zero
    shadow_hi = '0;
    drain("pointer from reset");
    if (model.records.size() != first + 2)
      fail("pointer from reset: links 2 and 5 did not each take one descriptor");
    else if (model.records[first].port == 2 ? model.records[first].last_at > model.records[first + 1].last_at
                                           : model.records[first + 1].last_at > model.records[first].last_at)
      fail("pointer from reset: link 5 was allocated before link 2");
  endtask

  // Queue depths that add up to ENTRIES. Links give up one descriptor each in turn, from link 15
  // downward, until the total fits.
  function automatic void fit_queues(int queued [PORTS], output int counts [PORTS]);
    int total;
    int port;
    counts = queued;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += counts[p];
    if (total < ENTRIES)
      fail($sformatf("graded allocation: %0d descriptors for %0d entries", total, ENTRIES));
    port = PORTS - 1;
    while (total > ENTRIES) begin
      if (counts[port] > 0) begin
        counts[port]--;
        total--;
      end
      port = (port + PORTS - 1) % PORTS;
    end
  endfunction

  // GRADES AND ALLOCATION ORDER
  // Blockers on link 0 hold every entry on output 1, which has no credit, so
  // the queues of the test fill without being served. Test descriptors
  // request outputs 32 to 63 on one VL per link, to keep the table writes few. Credit on output 1 then
  // frees entries 0, 1 and so on about every five cycles, and each freed entry
  // goes at once to the queue that the grades and the allocation pointer
  // name. The depths stand still between allocations for longer than the
  // classes lag, so the order and each allocation's class follow from the
  // grading rules alone. Every other output then takes the entries by class
  // and round robin, which shows both. The descriptors of one link have
  // MLIDs of their own, so no two are of one flow.
  task automatic graded_allocation(int queued [PORTS], int threshold, int share_low, int share_high);
    localparam int BLOCK_LINK = 0;
    localparam int BLOCK_OUTPUT = 1;
    localparam int BLOCK_VL = 7;
    localparam int HOLD = 8;
    localparam logic [15:0] BLOCK_MLID = 16'hC3F0;
    localparam logic [15:0] MLID = 16'hC3F1;
    localparam logic [63:0] OUTPUTS_USED = 64'hFFFF_FFFF_0000_0000;
    int counts [PORTS];
    int depth [PORTS];
    int port_of [ENTRIES];
    int classes [ENTRIES];
    bit requests [ENTRIES];
    int vls [ENTRIES];
    int total;
    int pointer;
    int first;
    int waited;
    bit busy;
    string text;

    // One descriptor for each entry, so every test descriptor is allocated from a freed blocker
    fit_queues(queued, counts);

    start_slice(0, HOLD);
    set_mask(BLOCK_MLID, 64'(1) << BLOCK_OUTPUT);
    for (int k = 0; k < QUEUE_SLOTS; k++)
      set_mask(MLID + 16'(k), OUTPUTS_USED);
    set_vl_word(BLOCK_OUTPUT / 16, BLOCK_LINK, 15, {16{4'(BLOCK_VL)}});
    for (int p = 0; p < PORTS; p++)
      if (counts[p] > 0)
        for (int q = 2; q < 4; q++)
          set_vl_word(q, p, 0, random_vl_word(0));
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = '0;
    reg_write(GRADE, 32'h0);
    enable();

    // Blockers of class 3 on every entry
    first = model.records.size();
    for (int n = 0; n < ENTRIES; n++)
      script[BLOCK_LINK].push_back({4'd15, BLOCK_MLID});
    while (script[BLOCK_LINK].size() > 0 || desc_valid[BLOCK_LINK])
      core_cycles(1);
    core_cycles(10);

    // Queues
    reg_write(GRADE, 32'((share_high << 16) | (share_low << 8) | threshold));
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < counts[p]; k++)
        script[p].push_back({4'd0, MLID + 16'(k)});
      total += counts[p];
    end
    do begin
      core_cycles(1);
      busy = desc_valid != '0;
      for (int p = 0; p < PORTS; p++)
        if (script[p].size() > 0)
          busy = 1'b1;
    end while (busy);
    core_cycles(10);

    // Predicted allocations
    depth = counts;
    pointer = (BLOCK_LINK + 1) % PORTS;
    text = "";
    for (int n = 0; n < total; n++) begin
      int grade [PORTS];
      int backlog;
      int top;
      int pick;
      backlog = 0;
      for (int p = 0; p < PORTS; p++)
        backlog += depth[p];
      top = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (depth[p] == 0)
          grade[p] = -1;
        else if (depth[p] >= threshold)
          grade[p] = 3;
        else if (256 * depth[p] >= share_high * backlog)
          grade[p] = 2;
        else if (256 * depth[p] >= share_low * backlog)
          grade[p] = 1;
        else
          grade[p] = 0;
        if (grade[p] > top)
          top = grade[p];
      end
      pick = -1;
      for (int step = 0; step < PORTS && pick < 0; step++)
        if (grade[(pointer + step) % PORTS] == top)
          pick = (pointer + step) % PORTS;
      port_of[n] = pick;
      classes[n] = top;
      depth[pick]--;
      pointer = (pick + 1) % PORTS;
      text = {text, $sformatf(" %0d:%0d", pick, top)};
    end
    $display("graded allocation: predicted link:class of entries 0 to %0d:%s", total - 1, text);

    // Blockers leave one at a time
    credit_target[BLOCK_OUTPUT * VLS + BLOCK_VL] = 1'b1;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < ENTRIES * 12 + 200) begin
      core_cycles(1);
      waited++;
      busy = 1'b0;
      for (int n = first; n < first + ENTRIES; n++)
        if (!model.records[n].done)
          busy = 1'b1;
    end
    if (busy)
      fail("graded allocation: the blockers did not all leave");
    out_pointer[BLOCK_OUTPUT] = 0;
    core_cycles(10);

    // Order of every output used
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!OUTPUTS_USED[o])
        continue;
      for (int n = 0; n < ENTRIES; n++) begin
        requests[n] = n < total;
        vls[n] = n < total ? int'(image[mcf_ref_model::word_key(o / 16, 4, {port_of[n][3:0], 4'd0})][4 * (o % 16) +: 4]) : 0;
      end
      expect_order(o, classes, requests, vls);
    end
    check_orders(OUTPUTS_USED, HOLD, 1'b1, "graded allocation");
    credit_mode = CREDIT_ALL;
    drain("graded allocation");
    reg_write(GRADE, GRADE_RESET);
  endtask

  // LONE DESCRIPTORS
  // A descriptor alone in the queues is allocated whatever its class and
  // wherever the allocation pointer stands. Links are served upward and then
  // downward, so each is served both at or after the pointer and behind it,
  // at a threshold of 0 (class 3) and at the reset grade (class 2). The MLIDs
  // are outside the slice's range, so no table words are needed.
  task automatic lone_descriptors();
    int index;
    for (int g = 0; g < 2; g++) begin
      reg_write(GRADE, g == 0 ? 32'h0 : GRADE_RESET);
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < PORTS; i++) begin
          int port;
          port = pass == 0 ? i : PORTS - 1 - i;
          send_one(port, 16'hD2B0 | 16'(port), 4'd0, index);
          core_cycles(6);
        end
    end
    drain("lone descriptors");
  endtask

  // ENQUEUE ROUND ROBIN
  // Links that stay valid share the enqueue slot in turn. Once their skid
  // stages are full, each transfers exactly once a round, in port order, and
  // the idle links between them are skipped.
  task automatic enqueue_order(logic [PORTS-1:0] links);
    int last;
    pool_clear();
    for (int p = 0; p < PORTS; p++)
      pool_add(p, 16'hD3C0 | 16'(p), 4'd0);
    valid_percent = 100;
    gen_on = links;
    core_cycles(40);
    last = -1;
    repeat (3 * PORTS) begin
      core_cycles(1);
      if ($countones(edge_taken) > 1)
        fail($sformatf("enqueue order %h: links %h transferred on one edge", links, edge_taken));
      else if (edge_taken != '0) begin
        int port;
        int expected;
        port = $clog2(edge_taken);
        expected = -1;
        for (int step = 1; step <= PORTS && expected < 0 && last >= 0; step++)
          if (links[(last + step) % PORTS])
            expected = (last + step) % PORTS;
        if (last >= 0 && port != expected)
          fail($sformatf("enqueue order %h: link %0d transferred after link %0d, expected link %0d", links, port, last,
                         expected));
        last = port;
      end
    end
    gen_on = '0;
    drain("enqueue order");
  endtask

  // HOLD TIME AND PARTIAL RELEASES
  task automatic test_hold_min();
    logic [15:0] mlid;
    logic [63:0] held;
    logic [63:0] withheld;
    int hold_values [3];
    longint timer_offset;
    longint last_latency;
    int index;

    pointer_from_reset();

    // Classes 1 and 2 from both shares, with depths for 32 entries cut down
    // to ENTRIES. The first round leaves the pointers of outputs 32 to 63 at
    // ENTRIES - 4, so in the second round each takes the class-2 entries above
    // the pointer first and must then wrap around to those below it before
    // any class-1 entry.
    graded_allocation('{0, 0, 0, 2, 0, 2, 6, 6, 4, 1, 0, 0, 0, 3, 2, 6}, 7, 20, 57);
    graded_allocation('{0, 8, 0, 1, 0, 4, 3, 0, 6, 0, 0, 0, 0, 0, 4, 6}, 9, 36, 67);

    // Register floor
    for (int value = 0; value < 8; value++) begin
      reg_write(HOLD_TIME, value);
      reg_expect(HOLD_TIME, 8, "hold time below 8");
    end
    reg_write(HOLD_TIME, 9);
    reg_expect(HOLD_TIME, 9, "hold time 9");
    reg_write(HOLD_TIME, 32'h0000_0302, 4'b0010);
    reg_expect(HOLD_TIME, 9, "hold time upper byte");
    reg_write(HOLD_TIME, 32'h0000_00FF);
    reg_expect(HOLD_TIME, 255, "hold time 255");
    reg_write(HOLD_TIME, 32'hFFFF_FF03, 4'b0001);
    reg_expect(HOLD_TIME, 8, "hold time 3 by strobe");

    // One descriptor, two outputs with credit and two without
    start_slice(0, -1);
    mlid = 16'hC123;
    held = '0;
    held[17] = 1'b1;
    held[40] = 1'b1;
    withheld = '0;
    withheld[50] = 1'b1;
    withheld[9] = 1'b1;
    set_mask(mlid, held | withheld);
    for (int q = 0; q < 4; q++)
      set_vl_word(q, 3, 5, random_vl_word(0));
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(withheld);
    enable();
    core_cycles(4);

    hold_values = '{8, 11, 19};
    timer_offset = -1000;
    last_latency = -1000;
    foreach (hold_values[h]) begin
      longint offset;
      longint latency;
      logic [31:0] partials_before;
      logic [31:0] partials_after;
      reg_read(PARTIAL_COUNT, partials_before);
      reg_write(HOLD_TIME, hold_values[h]);
      send_one(3, mlid, 4'd5, index);
      wait_partial(index, 300, "hold");
      core_cycles(3 * hold_values[h] + 20);
      dr8_partial_holds_fired_outputs : assert (model.records[index].partials == 1 &&
                                                model.records[index].partial_mask == held && !model.records[index].done)
      else fail($sformatf("hold %0d: %0d partial dispatches, first mask %h, expected one with %h and no last yet",
                          hold_values[h], model.records[index].partials, model.records[index].partial_mask, held));
      offset = model.records[index].partial_at - first_accept(index, held) - hold_values[h];
      if (first_accept(index, held) != latest_accept(index, held))
        fail("outputs with credit accepted in different cycles");
      if (timer_offset == -1000)
        timer_offset = offset;
      else if (offset != timer_offset)
        fail($sformatf("hold %0d: partial dispatch %0d cycles after the first accept, expected %0d",
                       hold_values[h], offset + hold_values[h], timer_offset + hold_values[h]));
      credit_target = '1;
      wait_done(index, 300, "hold");
      credit_target = credit_without(withheld);
      if (model.records[index].last_mask != withheld)
        fail($sformatf("hold %0d: last mask %h, expected %h", hold_values[h], model.records[index].last_mask,
                       withheld));
      latency = model.records[index].last_at - latest_accept(index, withheld);
      if (last_latency == -1000)
        last_latency = latency;
      else if (latency != last_latency)
        fail($sformatf("last dispatch %0d cycles after the completing accept, before %0d", latency, last_latency));
      reg_read(PARTIAL_COUNT, partials_after);
      if (partials_after != partials_before + 1)
        fail($sformatf("hold %0d: PARTIAL_COUNT went from %0d to %0d", hold_values[h], partials_before,
                       partials_after));
      core_cycles(10);
    end
    $display("hold: partial dispatch at first accept + HOLD_TIME + %0d, last dispatch at completing accept + %0d",
             timer_offset, last_latency);

    // Accepts around a partial release at the minimum hold time. The release
    // decided on the edge R fires the outputs accepted up to R+1, and the
    // release-to-dispatch path is the same for both kinds, so an output whose
    // accept is seen at or before (partial dispatch - last latency + 4) fires
    // with the partial and a later one waits for the last release.
    reg_write(HOLD_TIME, 8);
    for (int delta = -3; delta <= 3; delta++) begin
      longint start;
      longint cutoff;
      longint target;
      longint seen;
      bit early;
      bit partial_then_empty;
      bit merged;
      bit split;
      send_one(3, mlid, 4'd5, index);
      while (!out_accept[17] && cycle < model.records[index].taken + 200)
        core_cycles(1);
      start = cycle;
      cutoff = start + 8 + timer_offset - last_latency + 4;
      target = cutoff + delta;
      if (target - 3 < start) begin
        fail($sformatf("cutoff at accept + %0d is too close to sweep", cutoff - start));
        target = start + 3;
      end
      run_until(target - 3);
      credit_target = '1;
      wait_done(index, 300, "sweep");
      credit_target = credit_without(withheld);
      seen = latest_accept(index, withheld);
      early = seen <= cutoff;
      partial_then_empty = model.records[index].partials == 1 && model.records[index].partial_mask == (held | withheld) &&
                           model.records[index].last_mask == '0;
      merged = model.records[index].partials == 0 && model.records[index].last_mask == (held | withheld);
      split = model.records[index].partials == 1 && model.records[index].partial_mask == held &&
              model.records[index].last_mask == withheld;
      $display("sweep: withheld outputs accepted at cutoff %0d: partial %h, last %h", seen - cutoff,
               model.records[index].partial_mask, model.records[index].last_mask);
      dr9_release_fires_accepted_outputs : assert (early ? (partial_then_empty || merged) : split)
      else fail($sformatf("accept at cutoff %0d: partials %0d mask %h, last %h", seen - cutoff,
                          model.records[index].partials, model.records[index].partial_mask,
                          model.records[index].last_mask));
      core_cycles(12);
    end
    drain("hold");
  endtask

  // CREDIT
  function automatic int vl_of(int port, int output_id);
    return image[mcf_ref_model::word_key(output_id / 16, 4, {port[3:0], 4'd0})][4 * (output_id % 16) +: 4];
  endfunction

  task automatic expect_accept_order(int output_id, int ports [$], string what);
    int waited;
    int seen;
    waited = 0;
    seen = 0;
    while (seen < ports.size() && waited < 400) begin
      core_cycles(1);
      waited++;
      if (out_accept[output_id]) begin
        if (out_accept_vl[output_id*VL_BITS +: VL_BITS] != vl_of(ports[inject == "order" ? ports.size() - 1 - seen : seen],
                                                                 output_id))
          fail($sformatf("%s: accept %0d of output %0d on VL %0d, expected link %0d (VL %0d)", what, seen, output_id,
                         out_accept_vl[output_id*VL_BITS +: VL_BITS], ports[seen], vl_of(ports[seen], output_id)));
        seen++;
      end
    end
    if (seen < ports.size())
      fail($sformatf("%s: output %0d accepted %0d of %0d entries", what, output_id, seen, ports.size()));
  endtask

  // Arbiter order from reset. Entries are taken lowest first and every
  // pointer starts at 0, so entry numbers are known while few are held.
  task automatic arbiter_order(int output_id, logic [15:0] mlid);
    int index;
    credit_target = credit_without(64'(1) << output_id);
    core_cycles(2);
    send_one(2, mlid, 4'd0, index);
    core_cycles(12);
    send_one(3, mlid, 4'd0, index);
    core_cycles(12);
    credit_target = '1;
    expect_accept_order(output_id, '{2, 3}, "round robin from reset");
    core_cycles(30);

    credit_target = credit_without(64'(1) << output_id);
    core_cycles(2);
    send_one(2, mlid, 4'd0, index);
    core_cycles(12);
    send_one(3, mlid, 4'd0, index);
    core_cycles(12);
    send_one(4, mlid, 4'd0, index);
    core_cycles(12);
    credit_target = '1;
    expect_accept_order(output_id, '{4, 2, 3}, "round robin after entry 1");
    core_cycles(30);
  endtask

  // Class order. Every entry is held on a withheld output, so link 2
  // queues three descriptors (class 3 at a depth threshold of 2) and link 3
  // one. As entries free, link 2's first two take class 3 and must be
  // accepted first on the second withheld output.
  task automatic class_order(int output_id, int blocking_output, logic [15:0] mlid, logic [15:0] blocking_mlid);
    reg_write(GRADE, 32'h00FF_FF02);
    credit_target = credit_without((64'(1) << output_id) | (64'(1) << blocking_output));
    core_cycles(2);
    for (int i = 0; i < ENTRIES; i++)
      script[5].push_back({4'd0, blocking_mlid});
    while (script[5].size() > 0 || desc_valid[5])
      core_cycles(1);
    core_cycles(40);
    for (int i = 0; i < 3; i++)
      script[2].push_back({4'd0, mlid});
    script[3].push_back({4'd0, mlid});
    while (script[2].size() > 0 || script[3].size() > 0 || desc_valid[2] || desc_valid[3])
      core_cycles(1);
    core_cycles(20);
    credit_target = credit_without(64'(1) << output_id);
    core_cycles(ENTRIES * 6 + 40);
    credit_target = '1;
    expect_accept_order(output_id, '{2, 2}, "class 3 first");
    drain("class order");
    reg_write(GRADE, GRADE_RESET);
  endtask

  task automatic test_credit_drop();
    logic [63:0] mask;
    start_slice(1, 10);
    build_traffic(2, 1, 5, 1, 0, 1'b0, 1'b1);
    mask = '0;
    mask[40] = 1'b1;
    set_mask(16'hCE10, mask);
    mask = '0;
    mask[45] = 1'b1;
    set_mask(16'hCE11, mask);
    table_flush();
    credit_mode = CREDIT_DIRECT;
    enable();
    arbiter_order(40, 16'hCE10);
    class_order(40, 45, 16'hCE10, 16'hCE11);
    credit_mode = CREDIT_RANDOM;
    credit_flip_per_cycle = 24;
    valid_percent = 70;
    length_mode = LENGTH_RANDOM;
    gen_on = '1;
    for (int phase = 0; phase < 10; phase++) begin
      logic [63:0] off;
      off = '0;
      for (int i = 0; i < 4; i++)
        off[range(0, OUTPUTS - 1)] = 1'b1;
      outputs_off = off;
      core_cycles(300);
    end
    outputs_off = '0;
    gen_on = '0;
    core_cycles(200);
    credit_mode = CREDIT_ALL;
    drain("credit drop");
    check_counts("credit drop", 1'b0);
  endtask

  // CREDIT FOR ONE PACKET AROUND PARTIAL RELEASES
  function automatic void link_fill();
    link_return_at.delete();
    link_return_flag.delete();
    for (int o = 0; o < OUTPUTS; o++)
      for (int v = 0; v < VLS; v++)
        link_room[o][v] = link_capacity;
  endfunction

  task automatic link_settle();
    int waited;
    waited = 0;
    while (link_return_at.size() > 0 && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(4);
  endtask

  // Entry E requests outputs Y and X, then F and G request X alone, F on E's VL
  // of X and G on another. Entries are 0, 1 and 2 and X is a fresh output with
  // its pointer at 0, so X takes E first. Y accepts E at once, which fixes E's
  // partial release. X gets one credit on each VL so that it accepts E from three
  // cycles before the release reaches the quadrant's input to three after. An
  // accept on that edge or the one before fires with the release, and X is free
  // again two cycles later, while the link's flag for E's VL has only just fallen.
  task automatic credit_partial_sweep();
    localparam int HOLD = 8;
    localparam int LINK_EF = 3;
    localparam int LINK_G = 4;
    localparam int VL_EF = 2;
    localparam int VL_G = 5;
    localparam int Y = 9;
    int xs [7] = '{20, 25, 37, 42, 50, 55, 61};
    logic [63:0] mask;
    int windows;

    start_slice(0, HOLD);
    for (int k = 0; k < 7; k++) begin
      mask = '0;
      mask[Y] = 1'b1;
      mask[xs[k]] = 1'b1;
      set_mask(16'hC650 + 16'(k), mask);
      mask = '0;
      mask[xs[k]] = 1'b1;
      set_mask(16'hC660 + 16'(k), mask);
      set_mask(16'hC670 + 16'(k), mask);
    end
    for (int q = 0; q < 4; q++) begin
      set_vl_word(q, LINK_EF, 0, {16{4'(VL_EF)}});
      set_vl_word(q, LINK_G, 0, {16{4'(VL_G)}});
    end
    table_flush();
    link_capacity = 1;
    link_return_low = 40;
    link_return_high = 40;
    link_fill();
    foreach (xs[k]) begin
      link_room[xs[k]][VL_EF] = 0;
      link_room[xs[k]][VL_G] = 0;
    end
    credit_mode = CREDIT_LINK;
    enable();
    core_cycles(4);

    windows = 0;
    for (int k = 0; k < 7; k++) begin
      int x;
      int offset;
      int e;
      int f;
      int g;
      longint first;
      longint arrival;
      longint grant;
      longint x_e;
      longint x_f;
      longint x_g;
      bit fired;
      x = xs[k];
      offset = k - 3;
      send_one(LINK_EF, 16'hC650 + 16'(k), 4'd0, e);
      send_one(LINK_EF, 16'hC660 + 16'(k), 4'd0, f);
      send_one(LINK_G, 16'hC670 + 16'(k), 4'd0, g);
      while (!out_accept[Y] && cycle < model.records[e].taken + 100)
        core_cycles(1);
      if (!out_accept[Y])
        fail($sformatf("credit sweep %0d: output %0d did not accept", offset, Y));
      first = cycle;

      // Y's accept was registered on the edge before the sample first, so the
      // release reaches the quadrant's input on the edge first + HOLD + 3.
      arrival = first + HOLD + 3;
      grant = arrival + offset;
      run_until(grant - 2);
      link_room[x][VL_EF] = 1;
      link_room[x][VL_G] = 1;
      wait_done(e, 300, "credit sweep");
      wait_done(f, 300, "credit sweep");
      wait_done(g, 300, "credit sweep");

      x_e = model.records[e].accept_at[x];
      x_f = model.records[f].accept_at[x];
      x_g = model.records[g].accept_at[x];
      fired = model.records[e].partials > 0 && model.records[e].partial_mask[x];
      $display("credit sweep: output %0d accepts E %0d cycles after the release reaches the quadrant, G %0d and F %0d cycles after E, %s E's partial release",
               x, x_e - 1 - arrival, x_g - x_e, x_f - x_e, fired ? "fired with" : "not in");
      if (x_e - 1 != grant)
        fail($sformatf("credit sweep %0d: output %0d accepted E at sample %0d, expected %0d", offset, x, x_e, grant + 1));
      if (offset == -1 || offset == 0) begin
        windows++;
        dr20_freed_after_partial : assert (fired && x_g == x_e + 2)
        else fail($sformatf("credit sweep %0d: E fired %b, G accepted %0d cycles after E, expected 2", offset, fired,
                            x_g - x_e));
      end
      dr20_credit_returned_first : assert (x_f >= x_e + link_return_low + 3)
      else fail($sformatf("credit sweep %0d: F accepted %0d cycles after E on the same VL, before its credit returned",
                          offset, x_f - x_e));
      link_settle();
    end
    if (windows != 2)
      fail("credit sweep: the two accepts that fire with a release were not both reached");
    drain("credit sweep");
  endtask

  // Every link sends at full rate to masks of two to six outputs, each output on
  // one VL for every link, so entries contend for each output on the same VL.
  // Each link takes one packet per VL and returns its credit 8 to 40 cycles
  // after the accept, so entries wait and are partly released at HOLD_TIME 8.
  task automatic credit_partial_contention();
    start_slice(1, 8);
    build_traffic(4, 2, 6, 1, 0, 1'b1);
    table_flush();
    link_capacity = 1;
    link_return_low = 8;
    link_return_high = 40;
    link_fill();
    credit_mode = CREDIT_LINK;
    valid_percent = 100;
    length_mode = LENGTH_RANDOM;
    gen_on = '1;
    core_cycles(4000);
    gen_on = '0;
    drain("credit contention");
    check_counts("credit contention", 1'b0);
    if (model.partial_count < 200)
      fail($sformatf("credit contention: only %0d partial dispatches", model.partial_count));
    $display("credit contention: %0d descriptors, %0d partial dispatches, %0d accepts at the links, %0d on a VL without credit",
             model.taken_count, model.partial_count, link_accepts, link_overruns);
  endtask

  task automatic test_credit_partial();
    credit_partial_sweep();
    credit_partial_contention();
    link_settle();
    credit_mode = CREDIT_ALL;
    $display("FIGURE link_accepts %0d", link_accepts);
    $display("FIGURE link_overruns %0d", link_overruns);
  endtask

  // EMPTY AND OUT-OF-RANGE MASKS
  task automatic test_edge_masks();
    logic [15:0] normal;
    logic [63:0] mask;
    start_slice(2, -1);
    set_mask(16'hC400, '0);
    normal = 16'hC405;
    mask = '0;
    mask[5] = 1'b1;
    mask[20] = 1'b1;
    mask[60] = 1'b1;
    set_mask(normal, mask);
    mask = 64'h0000_FFFF_0000_0000;
    mask[7] = 1'b1;
    mask[50] = 1'b1;
    set_mask(16'hC403, mask);
    for (int p = 0; p < PORTS; p++) begin
      mask = '0;
      mask[32 + p] = 1'b1;
      set_mask(16'hC410 + p, mask);
    end
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < PORTS; p++) begin
        set_vl_word(q, p, 9, random_vl_word(100));
        set_vl_word(q, p, 1, random_vl_word(30));
      end
    table_flush();

    pool_clear();
    for (int p = 0; p < PORTS; p++) begin
      pool_add(p, 16'hC400, 4'd1);
      pool_add(p, 16'hC410 + p, 4'd1);
      pool_add(p, normal, 4'd9);
      pool_add(p, normal, 4'd1);
      pool_add(p, 16'hC403, 4'd1);
      pool_add(p, 16'hC403, 4'd9);
      pool_add(p, 16'hD405, 4'd1);
      pool_add(p, 16'h0405, 4'd1);
      pool_add(p, 16'hBFFF, 4'd1);
      pool_add(p, 16'hFFFF, 4'd9);
    end
    credit_mode = CREDIT_ALL;
    valid_percent = 50;
    length_mode = LENGTH_RANDOM;
    enable();
    gen_on = '1;
    core_cycles(1500);
    drain("edge masks");
    check_counts("edge masks", 1'b0);
    test_flow_out_of_range();
  endtask

  // TABLE WRITES DURING TRAFFIC
  task automatic test_table_traffic();
    logic [7:0] row;
    logic [63:0] word;
    logic [63:0] previous [4];
    logic [1:0] response;
    logic [31:0] data;
    start_slice(0, -1);
    build_traffic(1, 1, 4, 2, 0, 1'b0);
    table_flush();
    row = pool[0][0][11:4];
    credit_mode = CREDIT_ALL;
    valid_percent = 80;
    enable();
    gen_on = '1;
    core_cycles(400);

    for (int change = 0; change < 4; change++) begin
      logic [3:0] target;
      int quadrant;
      target = 4'(range(0, 15));
      quadrant = change;
      for (int k = 0; k < 4; k++) begin
        int key;
        key = mcf_ref_model::word_key(quadrant, k, row);
        table_read(quadrant, k, row, word);
        if (word !== image[key])
          fail($sformatf("window read q%0d m%0d a%0h: %h, expected %h", quadrant, k, row, word, image[key]));
        previous[k] = word;
        word[4 * target +: 4] = 4'(random32());
        image[key] = word;
        table_write(quadrant, k, row, word);
      end
      for (int k = 0; k < 4; k++) begin
        logic [63:0] keep;
        table_read(quadrant, k, row, word);
        keep = '1;
        keep[4 * target +: 4] = 4'b0;
        dr7_neighbours_unchanged : assert ((word & keep) === (previous[k] & keep))
        else fail($sformatf("RMW of MLID nibble %0d in q%0d m%0d changed its neighbours: %h, before %h", target,
                            quadrant, k, word, previous[k]));
        if (word !== image[mcf_ref_model::word_key(quadrant, k, row)])
          fail($sformatf("window read after RMW q%0d m%0d: %h, expected %h", quadrant, k, word,
                         image[mcf_ref_model::word_key(quadrant, k, row)]));
      end
      core_cycles(200);
    end

    // Unused words and bad macros during traffic
    table_write(1, 2, row ^ 8'h80, 64'h0123_4567_89AB_CDEF);
    table_read(1, 2, row ^ 8'h80, word);
    if (word !== 64'h0123_4567_89AB_CDEF)
      fail($sformatf("unused word reads %h", word));
    for (int macro = 5; macro < 8; macro++) begin
      logic [63:0] rest [5];
      for (int k = 0; k < 4; k++)
        rest[k] = image[mcf_ref_model::word_key(2, k, row)];
      table_select(2, macro, row);
      reg_write(TABLE_DATA_LO, 32'hDEAD_0000 | macro);
      reg_write(TABLE_DATA_HI, 32'hBEEF_0000 | macro);
      axil_write(TABLE_CMD, 32'd2, 4'hF, response);
      if (response !== SLVERR)
        fail($sformatf("table write to macro %0d: response %b", macro, response));
      axil_write(TABLE_CMD, 32'd1, 4'hF, response);
      if (response !== SLVERR)
        fail($sformatf("table read of macro %0d: response %b", macro, response));
      reg_expect(TABLE_DATA_LO, 32'hDEAD_0000 | macro, "data after a bad table read");
      reg_expect(TABLE_DATA_HI, 32'hBEEF_0000 | macro, "data after a bad table read");
      for (int k = 0; k < 4; k++) begin
        table_read(2, k, row, word);
        if (word !== rest[k])
          fail($sformatf("table write to macro %0d changed macro %0d: %h, expected %h", macro, k, word, rest[k]));
      end
    end
    reg_read(TABLE_CMD, data, SLVERR);
    if (data !== '0)
      fail($sformatf("read of TABLE_CMD returned %h", data));

    core_cycles(300);
    drain("table traffic");
    check_counts("table traffic", 1'b0);
  endtask

  // TABLE WINDOW AT FULL RATE
  // Every link is valid in every cycle while the window reads, writes back and
  // reads again a word of each quadrant in turn, on the words that the
  // lookups use. The write-back stores the word just read, so the masks do not
  // change. Afterwards every entry must be free again: with no credit anywhere,
  // exactly ENTRIES of ENTRIES + 1 new descriptors are allocated.
  task automatic test_window_full_rate();
    localparam int ROUNDS = 10;
    logic [7:0] rows [$];
    logic [31:0] data;
    logic [31:0] descs;
    logic [31:0] lasts;
    logic [1:0] response;
    longint taken_before;
    longint started;
    int commands;

    start_slice(1, -1);
    build_traffic(4, 2, 4, 1, 0, 1'b1, 1'b1);
    table_flush();
    for (int p = 0; p < PORTS; p++)
      rows.push_back(pool[p][p][11:4]);
    credit_mode = CREDIT_ALL;
    length_mode = LENGTH_KB;
    valid_percent = 100;
    enable();
    gen_on = '1;
    core_cycles(200);

    taken_before = model.taken_count;
    started = cycle;
    commands = 0;
    for (int round = 0; round < ROUNDS; round++)
      for (int q = 0; q < 4; q++) begin
        int macro;
        int address;
        int key;
        logic [63:0] word;
        macro = (round + q) % 5;
        address = macro == MAP_MACRO ? {4'(round + q), 4'd0} : rows[(round * 4 + q) % rows.size()];
        key = mcf_ref_model::word_key(q, macro, address);
        table_select(q, macro, address);
        axil_write(TABLE_CMD, 32'd1, 4'hF, response);
        if (response !== OKAY)
          fail($sformatf("window read q%0d m%0d a%0h in traffic: response %b", q, macro, address, response));
        model.table_write_begin(q, macro, address, image[key]);
        axil_write(TABLE_CMD, 32'd2, 4'hF, response);
        model.table_write_end(q, macro, address, response === OKAY);
        if (response !== OKAY)
          fail($sformatf("window write q%0d m%0d a%0h in traffic: response %b", q, macro, address, response));
        axil_write(TABLE_CMD, 32'd1, 4'hF, response);
        if (response !== OKAY)
          fail($sformatf("window read q%0d m%0d a%0h in traffic: response %b", q, macro, address, response));
        commands += 3;
        reg_read(TABLE_DATA_LO, word[31:0]);
        reg_read(TABLE_DATA_HI, word[63:32]);
        shadow_lo = word[31:0];
        shadow_hi = word[63:32];
        if (word !== image[key])
          fail($sformatf("window q%0d m%0d a%0h in traffic reads %h, expected %h", q, macro, address, word,
                         image[key]));
      end
    $display("window at full rate: %0d table commands in %0d cycles, %0d descriptors taken meanwhile", commands,
             cycle - started, model.taken_count - taken_before);
    if (model.taken_count - taken_before < (cycle - started) / 4)
      fail("window at full rate: the links were not kept busy during the window accesses");
    drain("window at full rate");
    check_counts("window at full rate", 1'b0);
    reg_read(DESC_COUNT, descs);
    reg_read(LAST_COUNT, lasts);
    dr21_every_allocation_ends : assert (descs == lasts && model.last_count == model.taken_count)
    else fail($sformatf("window at full rate: DESC_COUNT %0d, LAST_COUNT %0d, %0d taken, %0d last dispatches", descs,
                        lasts, model.taken_count, model.last_count));

    // Every entry free again
    credit_mode = CREDIT_DIRECT;
    credit_target = '0;
    core_cycles(4);
    for (int n = 0; n <= ENTRIES; n++)
      script[n % PORTS].push_back(pool[n % PORTS][0]);
    for (int waited = 0; waited < 400 && (desc_valid != '0 || script[0].size() > 0 || script[1].size() > 0); waited++)
      core_cycles(1);
    core_cycles(100);
    reg_read(DESC_COUNT, data);
    dr21_entries_returned : assert (data == descs + ENTRIES)
    else fail($sformatf("window at full rate: %0d of %0d descriptors allocated with no credit, expected %0d",
                        data - descs, ENTRIES + 1, ENTRIES));
    credit_mode = CREDIT_ALL;
    drain("window at full rate, entries");
    check_counts("window at full rate, entries", 1'b0);
    reg_read(DESC_COUNT, descs);
    reg_read(LAST_COUNT, lasts);
    if (descs != lasts)
      fail($sformatf("window at full rate: DESC_COUNT %0d, LAST_COUNT %0d after the last drain", descs, lasts));
    for (int i = 0; i < 20; i++) begin
      if (disp_valid || out_accept != '0)
        fail("window at full rate: the slice is not idle after the drain");
      core_cycles(1);
    end
  endtask

  // At the rise of core_rst_n every output link drops the accepts that no
  // dispatch has named and gives their credit back.
  function automatic void link_drop_unpaired();
    int flags [$];
    model.drop_unpaired(flags);
    foreach (flags[i])
      if (credit_mode == CREDIT_LINK && link_return_on_dispatch &&
          link_room[flags[i] / VLS][flags[i] % VLS] < link_capacity)
        link_room[flags[i] / VLS][flags[i] % VLS]++;
    $display("core reset: the links dropped %0d unpaired accepts", flags.size());
  endfunction

  // CORE RESET
  // The edge on which the core logic is first reset cannot be seen at the
  // ports, so it is found from the outputs. Link 15 is kept idle with an
  // empty skid stage, so its ready falls exactly when the reset reaches the
  // ready pins. The specification forces desc_ready and disp_valid to 0 in
  // the same cycles, the cycles before each edge that resets the logic. So
  // with the ready gated as required, disp_valid is still dispatching on the
  // sample before the ready falls (in most cycles of this traffic) and is 0
  // on the sample where it falls. A ready flop reset only at that edge
  // falls one sample after disp_valid, which is then already 0 on both.
  task automatic core_reset_pulse(int trial, bit window_write, longint release_after);
    logic [31:0] data;
    logic [1:0] response;
    bit taken;

    if (window_write) begin
      csr_tick();
      aw_send(TABLE_CMD, 32'd2, 4'hF, taken);
    end
    else
      core_cycles(1 + trial);
    core_rst_n = 1'b0;
    core_fall_at = last_edge();
    core_rise_at = -1;
    ready_drop_at = -1;
    core_reset_watch = 1'b1;
    if (window_write) begin
      b_take(TABLE_CMD, response);
      dr6_window_access_ends_slverr : assert (response === SLVERR)
      else fail($sformatf("window write in flight at the core reset: response %b", response));
    end
    shadow_slice = 0;
    shadow_lo = '0;
    shadow_hi = '0;

    // Reset held, then an access on the first cycle after the pin rises
    run_until(core_fall_at + release_after);
    csr_tick();
    core_rst_n = 1'b1;
    core_rise_at = last_edge();
    link_drop_unpaired();
    ar_send(CONTROL, taken);
    r_take(CONTROL, data, response);
    if (response !== OKAY || data !== 32'h0)
      fail($sformatf("read of CONTROL right after the core reset: %h, response %b", data, response));
    if (ready_drop_at < 0)
      fail("desc_ready of the idle link never fell in the core reset");
    $display("core reset %0d: pin fell after edge %0d, idle link's ready fell at sample %0d, disp_valid %b there and %b one sample before",
             trial, core_fall_at, ready_drop_at, dispatch_at_drop, dispatch_before_drop);
    if (dispatch_before_drop && !dispatch_at_drop)
      ready_gated_seen = 1'b1;
    core_reset_watch = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;

    start_slice(1, 10);
    build_traffic(2, 2, 4, 1, 0, 1'b1);
    old_word = 64'h1111_2222_3333_4444;
    new_word = 64'h5555_6666_7777_0000;
    table_flush();
    table_write(2, 4, 8'hFF, old_word);

    // Links with two packets of room per VL, each freed some cycles after its dispatch, so the
    // credit of a dropped accept must come back for traffic to go on
    link_capacity = 2;
    link_return_low = 4;
    link_return_high = 16;
    link_return_on_dispatch = 1'b1;
    link_fill();
    credit_mode = CREDIT_LINK;
    valid_percent = 100;
    enable();
    gen_on = 16'h7FFF;
    core_cycles(600);

    // Window write in flight when the reset falls
    table_select(2, 4, 8'hFF);
    reg_write(TABLE_DATA_LO, new_word[31:0]);
    reg_write(TABLE_DATA_HI, new_word[63:32]);
    core_reset_pulse(0, 1'b1, 16);

    // Registers back to reset values, tables kept
    reg_expect(SLICE_ID, 32'h0, "SLICE_ID after core reset");
    reg_expect(HOLD_TIME, 32'd8, "HOLD_TIME after core reset");
    reg_expect(GRADE, GRADE_RESET, "GRADE after core reset");
    reg_expect(DESC_COUNT, 32'h0, "DESC_COUNT after core reset");
    reg_expect(LAST_COUNT, 32'h0, "LAST_COUNT after core reset");
    reg_expect(PARTIAL_COUNT, 32'h0, "PARTIAL_COUNT after core reset");
    reg_expect(TABLE_ADDR, 32'h0, "TABLE_ADDR after core reset");
    reg_expect(TABLE_DATA_LO, 32'h0, "TABLE_DATA_LO after core reset");
    reg_expect(TABLE_DATA_HI, 32'h0, "TABLE_DATA_HI after core reset");
    table_read(2, 4, 8'hFF, word);
    if (word !== old_word && word !== new_word)
      fail($sformatf("word written across the core reset reads %h", word));

    // Two more pulses at other phases, traffic again on the kept tables
    for (int trial = 1; trial < 3; trial++) begin
      start_slice(1, 10);
      enable();
      core_cycles(250);
      core_reset_pulse(trial, 1'b0, 12 + trial);
    end
    dr3_ready_gated_before_reset_edge : assert (ready_gated_seen)
    else fail("in no core reset did the ready pins fall in the first cycle of the reset's effect on the dispatch, so a transfer can complete on the edge that resets the skid stages");

    start_slice(1, 10);
    enable();
    core_cycles(400);
    drain("core reset");
    check_counts("core reset", 1'b0);
    link_settle();
    $display("core reset: %0d outputs paired between the fall of core_rst_n and the reset acting, %0d accepts dropped at its rise, %0d accepts at the links, %0d overruns",
             reset_window_pairs, model.dropped_accepts, link_accepts, link_overruns);
    dr26_pairs_until_reset_acts : assert (reset_window_pairs > 0 && model.dropped_accepts > 0)
    else fail("core reset: no dispatch paired between the fall of core_rst_n and the reset acting, or no accept was left to drop at its rise");
    credit_mode = CREDIT_ALL;
    link_return_on_dispatch = 1'b0;
    fired_rows_reset();
  endtask

  // FIRED MASKS ACROSS A CORE RESET
  // Member m (0 to 13) of a round asks for outputs m, 16 + m, 32 + m and 48 + m, one in every
  // quadrant, and for output 63, which never gets credit. Fourteen members and four spares take
  // a window of 18 entries in a row on link 14, above holders of link 12 that ask for output 63
  // alone. The spares' outputs get credit one cycle before the members', so all partial releases
  // come in two cycles, every member firing in all four quadrants, and the readouts queue at the
  // dispatch behind the spares. The pointers are at 0 after the reset before, so the spares are
  // read first. The core reset then acts while every member's fired mask waits for its readout,
  // and must clear it. The pin falls FIRED_FALL cycles after the partial releases, so that the
  // reset acts while the spares take the readouts. Round 0 puts the members in entries 0 to 13
  // and round 1 in 14 to 27. After each round every entry is reused by the next member, whose mask
  // is disjoint from its own, so a fired mask that the reset left behind adds outputs that no
  // accept stands behind.
  localparam int FIRED_LINK = 14;
  localparam int FIRED_HOLD_LINK = 12;
  localparam int FIRED_MEMBERS = 14;
  localparam int FIRED_SPARES = 4;
  localparam int FIRED_FALL = 2;
  localparam int FIRED_NEVER = 63;
  localparam int FIRED_HOLD = 8;              // HOLD_TIME after a core reset
  localparam logic [15:0] FIRED_MLID = 16'hC8C0;
  localparam logic [15:0] FIRED_SPARE_MLID = 16'hC8D0;
  localparam logic [15:0] FIRED_HOLDER_MLID = 16'hC8DF;

  function automatic logic [63:0] fired_member_outputs(int member);
    return (64'h0001_0001_0001_0001 << member) | (64'(1) << FIRED_NEVER);
  endfunction

  function automatic logic [63:0] fired_spare_outputs(int spare);
    int spare_outputs [FIRED_SPARES] = '{15, 30, 31, 46};
    return (64'(1) << spare_outputs[spare]) | (64'(1) << FIRED_NEVER);
  endfunction

  task automatic fired_rows_round(int round);
    int holders;
    logic [63:0] members;
    logic [63:0] spares;
    longint join_at;
    int unread;

    holders = round == 0 ? 0 : ENTRIES - FIRED_MEMBERS - FIRED_SPARES;
    members = '0;
    spares = '0;
    for (int m = 0; m < FIRED_MEMBERS; m++)
      members |= fired_member_outputs(m);
    for (int s = 0; s < FIRED_SPARES; s++)
      spares |= fired_spare_outputs(s);
    members[FIRED_NEVER] = 1'b0;
    spares[FIRED_NEVER] = 1'b0;
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(members | spares | (64'(1) << FIRED_NEVER));
    enable();

    // Holders, then the window: spares at its low end in round 1 and at its high end in round 0
    for (int n = 0; n < holders; n++)
      script[FIRED_HOLD_LINK].push_back({4'd0, FIRED_HOLDER_MLID});
    while (script[FIRED_HOLD_LINK].size() > 0 || desc_valid[FIRED_HOLD_LINK])
      core_cycles(1);
    core_cycles(10);
    if (round == 1)
      for (int s = 0; s < FIRED_SPARES; s++)
        script[FIRED_LINK].push_back({4'd0, FIRED_SPARE_MLID + 16'(s)});
    for (int m = 0; m < FIRED_MEMBERS; m++)
      script[FIRED_LINK].push_back({4'd0, FIRED_MLID + 16'(m)});
    if (round == 0)
      for (int s = 0; s < FIRED_SPARES; s++)
        script[FIRED_LINK].push_back({4'd0, FIRED_SPARE_MLID + 16'(s)});
    while (script[FIRED_LINK].size() > 0 || desc_valid[FIRED_LINK])
      core_cycles(1);
    core_cycles(20);

    // Spares one cycle ahead, then every member together
    credit_target = credit_without(members | (64'(1) << FIRED_NEVER));
    core_cycles(1);
    credit_target = credit_without(64'(1) << FIRED_NEVER);
    while (out_accept[0] !== 1'b1 && cycle < model.records[model.records.size() - 1].taken + 200)
      core_cycles(1);
    join_at = last_edge() + FIRED_HOLD + 3;
    run_until(join_at + FIRED_FALL - 5 - 2 * round);
    core_reset_pulse(4 + 2 * round, 1'b0, 16);

    unread = 0;
    for (int i = model.records.size() - FIRED_MEMBERS - FIRED_SPARES; i < model.records.size(); i++)
      if (model.records[i].mlid >= FIRED_MLID && model.records[i].mlid < FIRED_MLID + FIRED_MEMBERS &&
          model.records[i].fired == '0)
        unread++;
    $display("fired rows, round %0d: %0d of %0d members in entries %0d to %0d not yet dispatched at the reset", round,
             unread, FIRED_MEMBERS, round == 0 ? 0 : ENTRIES - FIRED_MEMBERS, round == 0 ? FIRED_MEMBERS - 1 : ENTRIES - 1);
  endtask

  task automatic fired_rows_reuse();
    enable();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(64'(1) << FIRED_NEVER);
    for (int n = 0; n < ENTRIES; n++)
      script[FIRED_LINK].push_back({4'd0, FIRED_MLID + 16'((n % FIRED_MEMBERS + 1) % FIRED_MEMBERS)});
    while (script[FIRED_LINK].size() > 0 || desc_valid[FIRED_LINK])
      core_cycles(1);
    core_cycles(100);
    credit_mode = CREDIT_ALL;
    drain("fired rows");
    check_counts("fired rows", 1'b0);
  endtask

  task automatic fired_rows_reset();
    for (int m = 0; m < FIRED_MEMBERS; m++)
      set_mask(FIRED_MLID + 16'(m), fired_member_outputs(m));
    for (int s = 0; s < FIRED_SPARES; s++)
      set_mask(FIRED_SPARE_MLID + 16'(s), fired_spare_outputs(s));
    set_mask(FIRED_HOLDER_MLID, 64'(1) << FIRED_NEVER);
    for (int q = 0; q < 4; q++) begin
      set_vl_word(q, FIRED_LINK, 0, random_vl_word(0));
      set_vl_word(q, FIRED_HOLD_LINK, 0, random_vl_word(0));
    end
    table_flush();
    for (int round = 0; round < 2; round++) begin
      core_reset_pulse(3 + 2 * round, 1'b0, 16);
      fired_rows_round(round);
      fired_rows_reuse();
    end
  endtask

  // CSR RESET
  task automatic test_csr_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    longint dispatched_before;

    start_slice(2, -1);
    for (int n = 0; n < 16; n++) begin
      logic [63:0] mask;
      mask = random_mask(1, 3, '0);
      mask[32 + n] = 1'b1;
      mask[n] = 1'b1;
      set_mask({12'hC70, n[3:0]}, mask);
    end
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < PORTS; p++)
        set_vl_word(q, p, 0, random_vl_word(0));
    table_flush();
    pool_clear();
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 16; n++)
        pool_add(p, {12'hC70, n[3:0]}, 4'd0);
    credit_mode = CREDIT_ALL;
    valid_percent = 90;
    enable();
    gen_on = '1;
    core_cycles(400);

    for (int kind = 0; kind < 2; kind++) begin
      // Transfer in flight: a read of HOLD_TIME, then a write of HOLD_TIME
      csr_tick();
      if (kind == 0)
        ar_send(HOLD_TIME, taken);
      else
        aw_send(HOLD_TIME, 32'd20, 4'hF, taken);
      csr_rst_n = 1'b0;
      csr_fall_at = last_edge();
      csr_rise_at = -1;
      axil_rready = 1'b1;
      axil_bready = 1'b1;
      dispatched_before = model.last_count;
      run_until(csr_fall_at + 24);
      csr_tick();
      axil_rready = 1'b0;
      axil_bready = 1'b0;
      csr_rst_n = 1'b1;
      csr_rise_at = last_edge();
      if (model.last_count == dispatched_before)
        fail("no dispatch while the CSR reset was in force");

      // Access on the first cycle after the pin rises
      ar_send(SLICE_ID, taken);
      r_take(SLICE_ID, data, response);
      dr5_slice_id_kept : assert (response === OKAY && data === 32'd2)
      else fail($sformatf("SLICE_ID right after the CSR reset: %h, response %b", data, response));
      reg_expect(CONTROL, 32'h1, "ENABLE after the CSR reset");
      reg_read(HOLD_TIME, data);
      if (kind == 1 && data !== 32'd20 && data !== 32'd8)
        fail($sformatf("HOLD_TIME after a write cut by the CSR reset: %0d", data));
      if (kind == 1)
        model.set_hold(data[7:0]);
      core_cycles(300);
    end
    csr_fall_at = -1;
    drain("csr reset");
    check_counts("csr reset", 1'b0);
  endtask

  // ENTRY REUSE
  task automatic test_entry_reuse();
    logic [63:0] mask;
    start_slice(0, -1);
    mask = '0;
    mask[20] = 1'b1;
    set_mask(16'hC500, mask);
    mask = '0;
    mask[33] = 1'b1;
    mask[50] = 1'b1;
    set_mask(16'hC501, mask);
    set_mask(16'hC502, '0);
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < PORTS; p++)
        set_vl_word(q, p, 0, random_vl_word(0));
    table_flush();
    pool_clear();
    pool_add(5, 16'hC500, 4'd0);
    pool_add(5, 16'hC502, 4'd0);
    pool_add(5, 16'h1234, 4'd0);
    pool_add(5, 16'hC501, 4'd0);
    pool_add(9, 16'hC502, 4'd0);
    pool_add(9, 16'hC501, 4'd0);
    pool_add(9, 16'hE000, 4'd0);
    credit_mode = CREDIT_ALL;
    valid_percent = 100;
    enable();
    gen_on = 16'h0020;
    core_cycles(1200);
    gen_on = 16'h0220;
    core_cycles(1000);
    drain("entry reuse");
    check_counts("entry reuse", 1'b1);
    dr4_one_last_per_descriptor : assert (model.last_count == model.taken_count)
    else fail($sformatf("%0d last dispatches for %0d descriptors", model.last_count, model.taken_count));

    lone_descriptors();
    enqueue_order(16'hDDDD);
    enqueue_order(16'hAAAA);
    enqueue_order(16'h1108);
    flow_keys();
    flow_pairs();
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] word;
    logic [11:0] unmapped [10];
    logic [31:0] read_value;
    int index;

    // Reset values
    reg_expect(SLICE_INFO, {8'h0, 8'(PORTS), 8'(OUTPUTS), 8'(ENTRIES)}, "SLICE_INFO");
    reg_expect(CONTROL, 32'h0, "CONTROL reset");
    reg_expect(SLICE_ID, 32'h0, "SLICE_ID reset");
    reg_expect(HOLD_TIME, 32'd8, "HOLD_TIME reset");
    reg_expect(GRADE, GRADE_RESET, "GRADE reset");
    reg_expect(DESC_COUNT, 32'h0, "DESC_COUNT reset");
    reg_expect(LAST_COUNT, 32'h0, "LAST_COUNT reset");
    reg_expect(PARTIAL_COUNT, 32'h0, "PARTIAL_COUNT reset");
    reg_expect(TABLE_ADDR, 32'h0, "TABLE_ADDR reset");
    reg_expect(TABLE_DATA_LO, 32'h0, "TABLE_DATA_LO reset");
    reg_expect(TABLE_DATA_HI, 32'h0, "TABLE_DATA_HI reset");
    reg_read(TABLE_CMD, data, SLVERR);

    // Fields of each read-write register
    reg_write(SLICE_ID, 32'hFFFF_FFFF);
    reg_expect(SLICE_ID, 32'h3, "SLICE_ID fields");
    reg_write(HOLD_TIME, 32'hFFFF_FFFF);
    reg_expect(HOLD_TIME, 32'hFF, "HOLD_TIME fields");
    reg_write(GRADE, 32'hFFFF_FFFF);
    reg_expect(GRADE, 32'h00FF_FF0F, "GRADE fields");
    reg_write(TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(TABLE_ADDR, 32'h0000_37FF, "TABLE_ADDR fields");
    reg_write(TABLE_DATA_LO, 32'hA5C3_0FF1);
    reg_expect(TABLE_DATA_LO, 32'hA5C3_0FF1, "TABLE_DATA_LO");
    reg_write(TABLE_DATA_HI, 32'h5A3C_F00E);
    reg_expect(TABLE_DATA_HI, 32'h5A3C_F00E, "TABLE_DATA_HI");
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0, "CONTROL with ENABLE clear");

    // Byte strobes
    reg_write(GRADE, 32'h0000_0000);
    reg_write(GRADE, 32'h1122_3344, 4'b0100);
    reg_expect(GRADE, 32'h0022_0000, "GRADE byte 2");
    reg_write(GRADE, 32'h1122_3344, 4'b0010);
    reg_expect(GRADE, 32'h0022_3300, "GRADE byte 1");
    reg_write(GRADE, 32'h1122_3345, 4'b0001);
    reg_expect(GRADE, 32'h0022_3305, "GRADE byte 0");
    reg_write(GRADE, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(GRADE, 32'h0022_3305, "GRADE no strobe");
    reg_write(TABLE_DATA_LO, 32'h0000_0000);
    for (int b = 0; b < 4; b++) begin
      reg_write(TABLE_DATA_LO, 32'h8040_2010 << b, 4'(1 << b));
      read_value = '0;
      for (int c = 0; c <= b; c++)
        read_value[8*c +: 8] = 8'(32'h8040_2010 << c >> (8 * c));
      reg_expect(TABLE_DATA_LO, read_value, "TABLE_DATA_LO by byte");
    end
    reg_write(SLICE_ID, 32'h0000_0102, 4'b0010);
    reg_expect(SLICE_ID, 32'h3, "SLICE_ID upper byte only");
    reg_write(CONTROL, 32'h1, 4'b0000);
    reg_expect(CONTROL, 32'h0, "CONTROL no strobe");
    reg_write(TABLE_ADDR, 32'h0000_0000);
    reg_write(TABLE_ADDR, 32'h0000_2345, 4'b0010);
    reg_expect(TABLE_ADDR, 32'h0000_2300, "TABLE_ADDR macro and quadrant only");
    reg_write(TABLE_ADDR, 32'h0000_1167, 4'b0001);
    reg_expect(TABLE_ADDR, 32'h0000_2367, "TABLE_ADDR word only");
    reg_write(TABLE_DATA_HI, 32'h0000_0000);
    for (int b = 3; b >= 0; b--) begin
      reg_write(TABLE_DATA_HI, 32'h0102_0408 << b, 4'(1 << b));
      read_value = '0;
      for (int c = b; c < 4; c++)
        read_value[8*c +: 8] = 8'(32'h0102_0408 << c >> (8 * c));
      reg_expect(TABLE_DATA_HI, read_value, "TABLE_DATA_HI by byte");
    end

    // Read-only registers and unmapped addresses
    reg_write(SLICE_INFO, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_expect(SLICE_INFO, {8'h0, 8'(PORTS), 8'(OUTPUTS), 8'(ENTRIES)}, "SLICE_INFO after write");
    reg_write(DESC_COUNT, 32'h1234, 4'hF, SLVERR);
    reg_write(LAST_COUNT, 32'h1234, 4'hF, SLVERR);
    reg_write(PARTIAL_COUNT, 32'h1234, 4'hF, SLVERR);
    reg_expect(DESC_COUNT, 32'h0, "DESC_COUNT after write");
    reg_expect(LAST_COUNT, 32'h0, "LAST_COUNT after write");
    reg_expect(PARTIAL_COUNT, 32'h0, "PARTIAL_COUNT after write");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h050, 12'h100, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data !== '0)
        fail($sformatf("unmapped read of %h returned %h", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_expect(CONTROL, 32'h0, "CONTROL after unmapped writes");
    reg_expect(SLICE_ID, 32'h3, "SLICE_ID after unmapped writes");
    reg_expect(HOLD_TIME, 32'hFF, "HOLD_TIME after unmapped writes");
    reg_expect(GRADE, 32'h0022_3305, "GRADE after unmapped writes");

    // Address bits 1:0
    reg_expect(12'h00F, 32'hFF, "HOLD_TIME at 0x00F");
    reg_write(12'h00A, 32'h1);
    reg_expect(SLICE_ID, 32'h1, "SLICE_ID written at 0x00A");

    // Write and read waiting together
    for (int trial = 0; trial < 4; trial++) begin
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] value;
      value = 32'(trial + 1) & 32'h3;
      bready_delay = trial;
      rready_delay = 3 - trial;
      fork
        axil_write(SLICE_ID, value, 4'hF, write_response);
        axil_read(SLICE_ID, data, read_response);
      join
      if (write_response !== OKAY || read_response !== OKAY || data !== value)
        fail($sformatf("write and read together: read %h, expected %h (responses %b %b)", data, value,
                       write_response, read_response));
      if (ar_taken_at <= aw_taken_at)
        fail("read taken before the write that waited with it");
    end
    bready_delay = 0;
    rready_delay = 0;
    shadow_slice = 0;
    reg_write(SLICE_ID, 32'h0);

    // Table window on every quadrant and macro
    for (int q = 0; q < 4; q++)
      for (int m = 0; m < 5; m++) begin
        logic [7:0] address;
        address = 8'(range(0, 255));
        word = {random32(), random32()};
        table_write(q, m, address, word);
        reg_write(TABLE_DATA_LO, ~word[31:0]);
        reg_write(TABLE_DATA_HI, ~word[63:32]);
        table_read(q, m, address, word);
        if (word !== model.word_value(q, m, address))
          fail($sformatf("window q%0d m%0d a%0h reads %h, expected %h", q, m, address, word,
                         model.word_value(q, m, address)));
        reg_expect(TABLE_ADDR, (q << 12) | (m << 8) | address, "TABLE_ADDR after a command");
      end

    // A few descriptors to move the counters
    begin
      logic [63:0] mask;
      mask = '0;
      mask[3] = 1'b1;
      mask[44] = 1'b1;
      set_mask(16'hC0A1, mask);
      for (int q = 0; q < 4; q++)
        set_vl_word(q, 2, 0, random_vl_word(0));
      table_flush();
      credit_mode = CREDIT_ALL;
      enable();
      reg_expect(CONTROL, 32'h1, "CONTROL enabled");
      for (int i = 0; i < 5; i++)
        script[2].push_back({4'd0, 16'hC0A1});
      script[2].push_back({4'd0, 16'h00A1});
      core_cycles(200);
      drain("registers");
      reg_expect(DESC_COUNT, 32'd6, "DESC_COUNT");
      reg_expect(LAST_COUNT, 32'd6, "LAST_COUNT");
      reg_expect(PARTIAL_COUNT, 32'd0, "PARTIAL_COUNT");
      reg_write(CONTROL, 32'h0);
      core_cycles(10);
    end
  endtask

  // ORDER WITHIN A FLOW
  // Credit on one output until it has accepted count times, then none.
  task automatic let_go(int output_id, int count, string what);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    credit_target[output_id*VLS +: VLS] = '1;
    while (seen < count && waited < 100 * count) begin
      core_cycles(1);
      waited++;
      if (out_accept[output_id])
        seen++;
    end
    credit_target[output_id*VLS +: VLS] = '0;
    if (seen < count)
      fail($sformatf("%s: output %0d accepted %0d of %0d times", what, output_id, seen, count));
  endtask

  function automatic int latest_record(int port, logic [15:0] mlid);
    for (int i = model.records.size() - 1; i >= 0; i--)
      if (model.records[i].port == port && model.records[i].mlid == mlid)
        return i;
    return -1;
  endfunction

  function automatic int fired_of(int first, int second, int output_id);
    return int'(model.records[first].fired[output_id]) + int'(model.records[second].fired[output_id]);
  endfunction

  // The output gets credit for one accept at a time and each accept is
  // dispatched before the next, so the bench knows which descriptor it took.
  task automatic expect_flow_order(int output_id, int first, int second, string what);
    int taken_first;
    taken_first = -1;
    for (int n = 0; n < 2; n++) begin
      int waited;
      let_go(output_id, 1, what);
      waited = 0;
      while (fired_of(first, second, output_id) <= n && waited < 100) begin
        core_cycles(1);
        waited++;
      end
      if (fired_of(first, second, output_id) <= n)
        fail($sformatf("%s: accept %0d of output %0d was not dispatched", what, n, output_id));
      else if (n == 0)
        taken_first = model.records[first].fired[output_id] ? first : second;
    end
    $display("%s: output %0d took handle %h first, then %h", what, output_id, model.records[taken_first].handle,
             model.records[taken_first == first ? second : first].handle);
    if (taken_first != first)
      fail($sformatf("%s: output %0d took handle %h before handle %h, which link %0d took first with the same MLID and SL",
                     what, output_id, model.records[second].handle, model.records[first].handle,
                     model.records[first].port));
  endtask

  // Link 3 sends P1 and then P2 with one MLID and SL, to output 20 without
  // credit. Thirty-two blockers of link 4 hold every entry on output 1 and
  // are let go one at a time, so each freed entry goes to the queue that the
  // grades name. With a threshold of 3 and both shares at 255, a queue is of
  // class 0 while another queue holds a descriptor and of class 3 from a
  // depth of 3. Fillers on links 5 to 9 take entries 0 to 4, P1 takes entry 5
  // in class 0 ahead of link 4's descriptor, and P2 takes entry 6 in class 3
  // once two more wait behind it. Output 20 then has both requests, and its
  // class rule alone would take P2 first.
  //
  // With equal classes, output 21 first accepts a descriptor in entry 5,
  // which leaves its pointer at 6. P1 and P2 of a second flow then take
  // entries 5 and 6 in class 2, and round robin alone would take P2 first.
  task automatic test_flow_order();
    localparam int LINK = 3;
    localparam int BLOCK_LINK = 4;
    localparam int BLOCK_OUTPUT = 1;
    localparam int FILL_OUTPUT = 2;
    localparam int CLASS_OUTPUT = 20;
    localparam int POINTER_OUTPUT = 21;
    localparam logic [15:0] BLOCK_MLID = 16'hC6F0;
    localparam logic [15:0] FLOW_MLID = 16'hC6F1;
    localparam logic [15:0] FILL_MLID = 16'hC6F2;
    localparam logic [15:0] MARK_MLID = 16'hC6F3;
    localparam logic [15:0] PAIR_MLID = 16'hC6F4;
    int first;
    int second;
    int mark;
    bit busy;

    start_slice(0, 8);
    set_mask(BLOCK_MLID, 64'(1) << BLOCK_OUTPUT);
    set_mask(FLOW_MLID, 64'(1) << CLASS_OUTPUT);
    set_mask(FILL_MLID, 64'(1) << FILL_OUTPUT);
    set_mask(MARK_MLID, 64'(1) << POINTER_OUTPUT);
    set_mask(PAIR_MLID, 64'(1) << POINTER_OUTPUT);
    set_vl_word(0, BLOCK_LINK, 15, {16{4'd7}});
    for (int p = LINK; p <= 9; p++)
      for (int q = 0; q < 2; q++)
        set_vl_word(q, p, 0, random_vl_word(0));
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without((64'(1) << BLOCK_OUTPUT) | (64'(1) << FILL_OUTPUT) | (64'(1) << CLASS_OUTPUT) |
                                   (64'(1) << POINTER_OUTPUT));
    reg_write(GRADE, 32'h0);
    enable();

    // Blockers on every entry
    for (int n = 0; n < ENTRIES; n++)
      script[BLOCK_LINK].push_back({4'd15, BLOCK_MLID});
    while (script[BLOCK_LINK].size() > 0 || desc_valid[BLOCK_LINK])
      core_cycles(1);
    core_cycles(20);

    // P1, the fillers and link 4's descriptor
    reg_write(GRADE, 32'h00FF_FF03);
    script[LINK].push_back({4'd0, FLOW_MLID});
    script[BLOCK_LINK].push_back({4'd0, FILL_MLID});
    for (int p = 5; p <= 9; p++)
      script[p].push_back({4'd0, FILL_MLID});
    do begin
      core_cycles(1);
      busy = desc_valid != '0;
      for (int p = 0; p < PORTS; p++)
        if (script[p].size() > 0)
          busy = 1'b1;
    end while (busy);
    first = latest_record(LINK, FLOW_MLID);
    core_cycles(10);
    let_go(BLOCK_OUTPUT, 6, "flow order");
    core_cycles(40);

    // P2 and two more behind it
    send_one(LINK, FLOW_MLID, 4'd0, second);
    script[LINK].push_back({4'd0, FILL_MLID});
    script[LINK].push_back({4'd0, FILL_MLID});
    while (script[LINK].size() > 0 || desc_valid[LINK])
      core_cycles(1);
    core_cycles(10);
    let_go(BLOCK_OUTPUT, 1, "flow order");
    core_cycles(40);
    expect_flow_order(CLASS_OUTPUT, first, second, "flow order, classes 0 and 3");
    credit_mode = CREDIT_ALL;
    drain("flow order, classes");
    reg_write(GRADE, GRADE_RESET);

    // Equal classes, output 21's pointer at entry 6
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without((64'(1) << BLOCK_OUTPUT) | (64'(1) << POINTER_OUTPUT));
    for (int n = 0; n < 5; n++)
      script[BLOCK_LINK].push_back({4'd15, BLOCK_MLID});
    while (script[BLOCK_LINK].size() > 0 || desc_valid[BLOCK_LINK])
      core_cycles(1);
    core_cycles(20);
    send_one(7, MARK_MLID, 4'd0, mark);
    core_cycles(10);
    let_go(POINTER_OUTPUT, 1, "flow order");
    wait_done(mark, 100, "flow order");
    core_cycles(20);
    send_one(LINK, PAIR_MLID, 4'd0, first);
    core_cycles(20);
    send_one(LINK, PAIR_MLID, 4'd0, second);
    core_cycles(20);
    expect_flow_order(POINTER_OUTPUT, first, second, "flow order, pointer at the second");
    credit_mode = CREDIT_ALL;
    drain("flow order, pointer");
  endtask

  // FLOW KEYS OF THE HELD ENTRIES
  // A flow's key has 20 bits: the link, the SL and the MLID below its prefix. A round has H =
  // ENTRIES / 2 flows (16 at 32 entries). Flow 0 is the base and flow n (1 to H - 1) differs from
  // it in key bit bits[n] alone, so flows one bit apart are held together and a stored bit that
  // flips or sticks parts a flow or joins two. Each flow sends P1, held on output X without
  // credit, then P2. A blocked round keeps blockers on entries 0 to H - 1, so the P1s take
  // entries H to 2H - 1 and the P2s take 0 to H - 1 once the blockers have left, with X's pointer
  // outside H to 2H - 1. The round after it puts the P1s in 0 to H - 1 and the P2s in H to 2H - 1,
  // with X's pointer left at H, and leaves it at 2H. In both, X meets a P2 before its P1 unless the P2
  // waits for it, and every entry below 2H holds a P1 in one of the rounds. Pairs of rounds go on
  // until every key bit has been flipped. X has credit for one accept at a time, dispatched
  // before the next, so each accept's descriptor is known.
  function automatic logic [23:0] flow_variant(int flipped);
    logic [3:0] link;
    logic [3:0] sl;
    logic [11:0] group;
    link = 4'd5;
    sl = 4'd0;
    group = 12'h5A5;
    if (flipped >= 16)
      link[flipped - 16] = ~link[flipped - 16];
    else if (flipped >= 12)
      sl[flipped - 12] = ~sl[flipped - 12];
    else if (flipped >= 0)
      group[flipped] = ~group[flipped];
    return {link, sl, 4'hC, group};
  endfunction

  localparam int KEY_FLOWS = ENTRIES / 2;

  task automatic flow_key_round(int bits [KEY_FLOWS], bit blocked, string what);
    localparam int X = 40;
    localparam int BLOCK_OUTPUT = 24;
    localparam int BLOCK_LINK = 10;
    localparam logic [15:0] BLOCK_MLID = 16'hC503;
    int firsts [KEY_FLOWS];
    int seconds [KEY_FLOWS];
    int in_order;

    if (blocked) begin
      for (int n = 0; n < KEY_FLOWS; n++)
        script[BLOCK_LINK].push_back({4'd0, BLOCK_MLID});
      while (script[BLOCK_LINK].size() > 0 || desc_valid[BLOCK_LINK])
        core_cycles(1);
      core_cycles(20);
    end
    for (int n = 0; n < KEY_FLOWS; n++) begin
      logic [23:0] flow;
      flow = flow_variant(bits[n]);
      send_one(flow[23:20], flow[15:0], flow[19:16], firsts[n]);
    end
    core_cycles(20);
    if (blocked) begin
      let_go(BLOCK_OUTPUT, KEY_FLOWS, what);
      core_cycles(20);
    end
    for (int n = 0; n < KEY_FLOWS; n++) begin
      logic [23:0] flow;
      flow = flow_variant(bits[n]);
      send_one(flow[23:20], flow[15:0], flow[19:16], seconds[n]);
    end
    core_cycles(20);

    // One accept at a time
    for (int n = 0; n < 2 * KEY_FLOWS; n++) begin
      int named;
      int waited;
      named = model.named[X];
      let_go(X, 1, what);
      waited = 0;
      while (model.named[X] == named && waited < 100) begin
        core_cycles(1);
        waited++;
      end
    end
    in_order = 0;
    for (int n = 0; n < KEY_FLOWS; n++) begin
      longint first_at;
      longint second_at;
      first_at = model.records[firsts[n]].accept_at[X];
      second_at = model.records[seconds[n]].accept_at[X];
      in_order += int'(first_at >= 0 && second_at > first_at);
      dr19_flow_keys_kept : assert (first_at >= 0 && second_at > first_at)
      else fail($sformatf("%s: output %0d took handle %h at t=%0d and handle %h at t=%0d, the second and first of flow %0d (key bit %0d)",
                          what, X, model.records[seconds[n]].handle, second_at, model.records[firsts[n]].handle,
                          first_at, n, bits[n]));
    end
    $display("%s: output %0d took %0d of %0d flows in order", what, X, in_order, KEY_FLOWS);
    drain(what);
  endtask

  task automatic flow_keys();
    int bits [KEY_FLOWS];
    int flipped;

    reg_write(GRADE, 32'h0);
    set_mask(16'hC503, 64'(1) << 24);
    for (int n = -1; n < 20; n++) begin
      logic [23:0] flow;
      flow = flow_variant(n);
      set_mask(flow[15:0], 64'(1) << 40);
      set_vl_word(2, flow[23:20], flow[19:16], {16{4'd2}});
    end
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without((64'(1) << 24) | (64'(1) << 40));
    core_cycles(4);

    flipped = 0;
    while (flipped < 20)
      for (int round = 0; round < 2; round++) begin
        bits[0] = -1;
        for (int n = 1; n < KEY_FLOWS; n++)
          bits[n] = (flipped + n - 1) % 20;
        flipped += KEY_FLOWS - 1;
        flow_key_round(bits, round == 0, round == 0 ?
                       $sformatf("flow keys, P1 in entries %0d to %0d", KEY_FLOWS, 2 * KEY_FLOWS - 1) :
                       $sformatf("flow keys, P1 in entries 0 to %0d", KEY_FLOWS - 1));
      end
    credit_mode = CREDIT_ALL;
    reg_write(GRADE, GRADE_RESET);
  endtask

  // FLOW PAIRS BEHIND LAST RELEASES
  // P and S of flow k (0 to 2) need outputs X_k and W_k, in different quadrants, and W_k gets no
  // credit at first, so each is released partially. Each of 22 lasts needs one output Z_j, and
  // fillers stand in the entries that the Ss will take. All go through link 11 in the order of
  // their entries. In trial t the Ps take entries 3t to 3t + 2 and the fillers the entries 14
  // above them, modulo ENTRIES. Once the fillers have gone, each S takes the entry just freed and
  // follows its P. X_k accepts P_k and the Zs accept their lasts HOLD - 2 cycles later, so last
  // releases wait at the dispatch from two cycles before the Ps' partial releases until after
  // the Ss' ones. A P's partial release is neither aged nor forced until its S's partial release
  // comes, and must then go ahead of the lasts still waiting, while each S waits behind them.
  //
  // Then the lasts come again as holders of the free entries, W_k accepts P_k alone, and C_k of
  // the flow takes P_k's entry just freed and follows S_k. X_k accepts C_k, the holders' last
  // releases wait at the dispatch again, and W_k accepts S_k so that its last release comes while
  // C_k's partial one waits. A top that still took P_k as S_k's predecessor would hold S_k back
  // for C_k, which waits for S_k.
  //
  // Ten trials put a P, an S and a C in every entry, and every entry is idle for over 48 cycles
  // before its partial release, so an age kept from before would show.
  localparam int PAIR_LINK = 11;
  localparam int PAIR_FLOWS = 3;
  localparam int PAIR_LASTS = ENTRIES - 2 * PAIR_FLOWS;
  localparam int PAIR_HOLD = 8;
  localparam logic [15:0] PAIR_MLID = 16'hCA00;
  localparam logic [15:0] PAIR_FILL_MLID = 16'hCA03;
  localparam logic [15:0] PAIR_LAST_MLID = 16'hCA06;

  task automatic flow_pairs();
    int xs [PAIR_FLOWS] = '{20, 36, 25};
    int ws [PAIR_FLOWS] = '{61, 62, 63};
    int fills [PAIR_FLOWS] = '{48, 49, 50};
    int zs [PAIR_LASTS];
    logic [63:0] x_outputs;
    logic [63:0] w_outputs;
    logic [63:0] z_outputs;
    logic [63:0] f_outputs;
    logic [63:0] all_outputs;

    for (int j = 0; j < PAIR_LASTS; j++)
      zs[j] = j < 11 ? j : j < 15 ? j + 1 : 40 + j - 15;
    x_outputs = '0;
    w_outputs = '0;
    z_outputs = '0;
    f_outputs = '0;
    for (int k = 0; k < PAIR_FLOWS; k++) begin
      set_mask(PAIR_MLID + 16'(k), (64'(1) << xs[k]) | (64'(1) << ws[k]));
      set_mask(PAIR_FILL_MLID + 16'(k), 64'(1) << fills[k]);
      x_outputs[xs[k]] = 1'b1;
      w_outputs[ws[k]] = 1'b1;
      f_outputs[fills[k]] = 1'b1;
    end
    for (int j = 0; j < PAIR_LASTS; j++) begin
      set_mask(PAIR_LAST_MLID + 16'(j), 64'(1) << zs[j]);
      z_outputs[zs[j]] = 1'b1;
    end
    all_outputs = x_outputs | w_outputs | z_outputs | f_outputs;
    for (int q = 0; q < 4; q++)
      set_vl_word(q, PAIR_LINK, 0, random_vl_word(0));
    start_slice(0, PAIR_HOLD);
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(all_outputs);
    core_cycles(4);

    for (int trial = 0; trial < (ENTRIES + PAIR_FLOWS - 1) / PAIR_FLOWS; trial++) begin
      int role [ENTRIES];                     // flow k as k, its filler as 8 + k, a last as 16 + j
      int ps [PAIR_FLOWS];
      int ss [PAIR_FLOWS];
      int cs [PAIR_FLOWS];
      int lasts [PAIR_LASTS];
      int fill_records [PAIR_FLOWS];
      int order [$];
      int first_record;
      int j;
      longint granted;
      longint first_last;
      longint final_last;
      longint limit;
      string what;

      what = $sformatf("flow pairs %0d", trial);
      for (int e = 0; e < ENTRIES; e++)
        role[e] = -1;
      for (int k = 0; k < PAIR_FLOWS; k++) begin
        role[(PAIR_FLOWS * trial + k) % ENTRIES] = k;
        role[(PAIR_FLOWS * trial + k + ENTRIES / 2) % ENTRIES] = 8 + k;
      end
      j = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (role[e] < 0) begin
          role[e] = 16 + j;
          j++;
        end

      // Every entry in order, then each S into its filler's entry
      first_record = model.records.size();
      for (int e = 0; e < ENTRIES; e++)
        script[PAIR_LINK].push_back({4'd0, role[e] < 8 ? PAIR_MLID + 16'(role[e]) :
                                           role[e] < 16 ? PAIR_FILL_MLID + 16'(role[e] - 8) :
                                                          PAIR_LAST_MLID + 16'(role[e] - 16)});
      while (script[PAIR_LINK].size() > 0 || desc_valid[PAIR_LINK])
        core_cycles(1);
      core_cycles(10);
      for (int e = 0; e < ENTRIES; e++) begin
        int index;
        index = first_record + e;
        if (role[e] < 8)
          ps[role[e]] = index;
        else if (role[e] < 16)
          fill_records[role[e] - 8] = index;
        else
          lasts[role[e] - 16] = index;
      end
      credit_target = credit_without(all_outputs & ~f_outputs);
      for (int k = 0; k < PAIR_FLOWS; k++)
        wait_done(fill_records[k], 100, what);
      credit_target = credit_without(all_outputs);
      core_cycles(6);
      for (int e = 0; e < ENTRIES; e++)
        if (role[e] >= 8 && role[e] < 16)
          order.push_back(role[e] - 8);
      foreach (order[i]) begin
        send_one(PAIR_LINK, PAIR_MLID + 16'(order[i]), 4'd0, ss[order[i]]);
        core_cycles(4);
      end
      core_cycles(40);

      // Ps on their Xs, the lasts HOLD - 2 cycles later
      credit_target = credit_without(all_outputs & ~x_outputs);
      granted = cycle;
      run_until(granted + PAIR_HOLD - 2);
      credit_target = credit_without(w_outputs | f_outputs);
      for (int waited = 0; waited < 200; waited++) begin
        bit complete;
        complete = 1'b1;
        foreach (lasts[i])
          complete &= model.records[lasts[i]].done;
        for (int k = 0; k < PAIR_FLOWS; k++)
          complete &= model.records[ps[k]].partials > 0 && model.records[ss[k]].partials > 0;
        if (complete)
          break;
        core_cycles(1);
      end
      credit_target = credit_without(all_outputs);

      first_last = -1;
      final_last = -1;
      foreach (lasts[i]) begin
        if (first_last < 0 || model.records[lasts[i]].last_at < first_last)
          first_last = model.records[lasts[i]].last_at;
        if (model.records[lasts[i]].last_at > final_last)
          final_last = model.records[lasts[i]].last_at;
      end
      if (final_last - first_last + 1 != PAIR_LASTS + PAIR_FLOWS)
        fail($sformatf("%s: the %0d last dispatches took samples %0d to %0d, so last releases did not wait in every cycle with the Ps taken among them",
                       what, PAIR_LASTS, first_last, final_last));
      for (int k = 0; k < PAIR_FLOWS; k++) begin
        int p;
        int s;
        p = ps[k];
        s = ss[k];
        if (model.records[p].entry != (PAIR_FLOWS * trial + k) % ENTRIES ||
            model.records[s].entry != (PAIR_FLOWS * trial + k + ENTRIES / 2) % ENTRIES)
          fail($sformatf("%s: flow %0d in entries %0d and %0d, planned %0d and %0d", what, k, model.records[p].entry,
                         model.records[s].entry, (PAIR_FLOWS * trial + k) % ENTRIES,
                         (PAIR_FLOWS * trial + k + ENTRIES / 2) % ENTRIES));
        dr25_predecessor_ahead_of_lasts : assert (model.records[p].partials > 0 && model.records[p].partial_at < final_last)
        else fail($sformatf("%s: P of flow %0d (entry %0d) dispatched at t=%0d, not ahead of the last releases waiting when its S (entry %0d) was released (last of them at t=%0d)",
                            what, k, model.records[p].entry, model.records[p].partial_at, model.records[s].entry, final_last));
        dr25_predecessor_not_early : assert (model.records[p].partial_at > model.records[s].accept_at[xs[k]] + PAIR_HOLD)
        else fail($sformatf("%s: P of flow %0d (entry %0d) dispatched at t=%0d, ahead of the last releases before its S (entry %0d, accepted at t=%0d) was released",
                            what, k, model.records[p].entry, model.records[p].partial_at, model.records[s].entry,
                            model.records[s].accept_at[xs[k]]));
        dr25_successor_behind_lasts : assert (model.records[s].partials > 0 && model.records[s].partial_at > final_last)
        else fail($sformatf("%s: S of flow %0d (entry %0d) dispatched at t=%0d, ahead of last releases waiting until t=%0d",
                            what, k, model.records[s].entry, model.records[s].partial_at, final_last));
      end

      // Holders, then each P leaves and C takes its entry
      for (int i = 0; i < PAIR_LASTS; i++)
        script[PAIR_LINK].push_back({4'd0, PAIR_LAST_MLID + 16'(i)});
      while (script[PAIR_LINK].size() > 0 || desc_valid[PAIR_LINK])
        core_cycles(1);
      core_cycles(10);
      for (int k = 0; k < PAIR_FLOWS; k++) begin
        let_go(ws[k], 1, what);
        wait_done(ps[k], 100, what);
      end
      core_cycles(6);
      order.delete();
      for (int e = 0; e < ENTRIES; e++)
        if (role[e] < 8)
          order.push_back(role[e]);
      foreach (order[i]) begin
        send_one(PAIR_LINK, PAIR_MLID + 16'(order[i]), 4'd0, cs[order[i]]);
        core_cycles(4);
      end
      core_cycles(20);

      // C on its X, the holders HOLD - 2 cycles later and S on its W HOLD + 2 cycles later
      credit_target = credit_without(all_outputs & ~x_outputs);
      granted = cycle;
      run_until(granted + PAIR_HOLD - 2);
      credit_target = credit_without(w_outputs | f_outputs);
      run_until(granted + PAIR_HOLD + 2);
      credit_target = credit_without(f_outputs);
      limit = cycle + mcf_ref_model::dispatch_wait_bound(PAIR_HOLD);
      while (cycle < limit) begin
        bit complete;
        complete = 1'b1;
        for (int k = 0; k < PAIR_FLOWS; k++)
          complete &= model.records[ss[k]].done && model.records[cs[k]].fired != '0;
        if (complete)
          break;
        core_cycles(1);
      end
      for (int k = 0; k < PAIR_FLOWS; k++) begin
        if (model.records[cs[k]].entry >= 0 && model.records[cs[k]].entry != model.records[ps[k]].entry)
          fail($sformatf("%s: C of flow %0d took entry %0d, not P's entry %0d", what, k, model.records[cs[k]].entry,
                         model.records[ps[k]].entry));
        dr24_successor_of_a_returned_entry : assert (model.records[ss[k]].done && model.records[cs[k]].fired != '0)
        else fail($sformatf("%s: S of flow %0d (entry %0d) and C in P's returned entry %0d were not both dispatched within %0d cycles",
                            what, k, model.records[ss[k]].entry, model.records[ps[k]].entry,
                            mcf_ref_model::dispatch_wait_bound(PAIR_HOLD)));
      end
      credit_target = '1;
      drain(what);
      credit_target = credit_without(all_outputs);
    end
    $display("flow pairs: a P, S and C of a flow in every entry, each P sent ahead of the last releases once its S was released");
    credit_mode = CREDIT_ALL;
  endtask

  // CONSTRAINED RANDOM
  task automatic test_random();
    int unsigned slice;
    logic [31:0] grade;
    int threshold;
    int share_low;
    int share_high;

    slice = range(0, 3);
    start_slice(slice, range(8, 24));
    threshold = range(1, 8);
    share_low = range(0, 128);
    share_high = range(share_low, 255);
    grade = (share_high << 16) | (share_low << 8) | threshold;
    reg_write(GRADE, grade);
    reg_expect(GRADE, grade, "GRADE");
    build_traffic(3, 0, 8, 1, 15, 1'b0, 1'b1);
    table_flush();
    for (int p = 0; p < PORTS; p++) begin
      pool_add(p, 16'hD000 | 16'(range(0, 4095)), 4'd0);
      pool_add(p, 16'h0000 | 16'(range(0, 4095)), 4'd1);
    end
    length_mode = LENGTH_RANDOM;
    enable();
    gen_on = '1;
    for (int phase = 0; phase < 5; phase++) begin
      logic [63:0] off;
      valid_percent = range(20, 100);
      credit_mode = range(0, 2) == 0 ? CREDIT_ALL : CREDIT_RANDOM;
      credit_flip_per_cycle = range(0, 40);
      off = '0;
      for (int i = range(0, 3); i > 0; i--)
        off[range(0, OUTPUTS - 1)] = 1'b1;
      outputs_off = off;
      if (range(0, 1) == 1)
        reg_write(HOLD_TIME, range(8, 30));
      if (phase == 3) begin
        reg_write(CONTROL, 32'h0);
        core_cycles(100);
        enable();
      end
      core_cycles(range(250, 500));
    end
    outputs_off = '0;
    credit_mode = CREDIT_ALL;
    drain("random");
    check_counts("random", 1'b0);
  endtask

  // Sends one descriptor on an idle link while other links send too, and returns its record.
  task automatic send_on_link(int port, logic [15:0] mlid, output int index);
    int first;
    int waited;
    first = model.records.size();
    script[port].push_back({4'd0, mlid});
    index = -1;
    waited = 0;
    while (index < 0 && waited < 200) begin
      core_cycles(1);
      waited++;
      for (int i = first; i < model.records.size(); i++)
        if (model.records[i].port == port)
          index = i;
    end
    if (index < 0) begin
      fail($sformatf("link %0d did not take its descriptor", port));
      index = first;
    end
  endtask

  // BACKGROUND TRAFFIC
  // Masks of two to four outputs for the MLIDs of rows 0x10 onward, avoiding the outputs given and
  // every ingress port, so that directed descriptors meet it only at the dispatch.
  task automatic background_traffic(logic [PORTS-1:0] links, logic [63:0] outputs, int rows);
    logic [63:0] avoid;
    logic [15:0] mlids [$];
    avoid = outputs | (64'hFFFF << (16 * shadow_slice));
    for (int r = 0; r < rows; r++)
      for (int n = 0; n < 16; n++) begin
        logic [15:0] mlid;
        mlid = {4'hC, 8'(8'h10 + r), n[3:0]};
        set_mask(mlid, random_mask(2, 4, avoid));
        mlids.push_back(mlid);
      end
    pool_clear();
    for (int p = 0; p < PORTS; p++)
      if (links[p]) begin
        for (int q = 0; q < 4; q++)
          set_vl_word(q, p, 0, random_vl_word(0));
        foreach (mlids[i])
          pool_add(p, mlids[i], 4'd0);
      end
  endtask

  // DISPATCH ORDER ON ONE OUTPUT
  // Descriptor E (link 2) needs outputs X and Y, and Y has no credit. X takes
  // E on VL 0, E's hold timer expires and its partial release frees X. X then
  // takes F (link 3, VL 1 on X), which needs X alone and so is released as
  // last. Background traffic on the other links keeps last releases waiting
  // for the dispatch in most cycles, so F's last dispatch can pass E's partial
  // one. Link X pairs each by its entry, so both must reach X on their own
  // VL, and E's partial dispatch must not wait for Y's credit to return. A
  // depth threshold of 1 puts every queue in class 3, so E and F are not held
  // back behind the background's deeper queues.
  task automatic test_dispatch_order();
    localparam int OUTPUT_X = 40;
    localparam int OUTPUT_Y = 9;
    localparam int LINK_E = 2;
    localparam int LINK_F = 3;
    localparam int HOLD = 8;
    localparam int TRIALS = 4;
    localparam int CREDIT_OFF = 250;
    localparam logic [15:0] MLID_E = 16'hC6E0;
    localparam logic [15:0] MLID_F = 16'hC6E1;
    logic [PORTS-1:0] background;
    int passed_by_f;

    start_slice(0, HOLD);
    reg_write(GRADE, 32'h0020_1001);
    set_mask(MLID_E, (64'(1) << OUTPUT_X) | (64'(1) << OUTPUT_Y));
    set_mask(MLID_F, 64'(1) << OUTPUT_X);
    for (int q = 0; q < 4; q++) begin
      logic [63:0] word_e;
      logic [63:0] word_f;
      word_e = random_vl_word(0);
      word_f = random_vl_word(0);
      if (OUTPUT_X / 16 == q) begin
        word_e[4 * (OUTPUT_X % 16) +: 4] = 4'd0;
        word_f[4 * (OUTPUT_X % 16) +: 4] = 4'd1;
      end
      set_vl_word(q, LINK_E, 0, word_e);
      set_vl_word(q, LINK_F, 0, word_f);
    end

    background = ~((PORTS'(1) << LINK_E) | (PORTS'(1) << LINK_F));
    background_traffic(background, (64'(1) << OUTPUT_X) | (64'(1) << OUTPUT_Y), 16);
    table_flush();

    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(64'(1) << OUTPUT_Y);
    valid_percent = 100;
    length_mode = LENGTH_KB;
    enable();
    gen_on = background;
    core_cycles(300);

    passed_by_f = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int e_index;
      int f_index;
      int waited;
      longint e_named;
      longint f_named;
      send_on_link(LINK_E, MLID_E, e_index);
      waited = 0;
      while (!out_accept[OUTPUT_X] && waited < 200) begin
        core_cycles(1);
        waited++;
      end
      if (!out_accept[OUTPUT_X] || out_accept_vl[OUTPUT_X*VL_BITS +: VL_BITS] != 3'd0)
        fail($sformatf("dispatch order %0d: output %0d did not take E on VL 0", trial, OUTPUT_X));
      send_on_link(LINK_F, MLID_F, f_index);
      core_cycles(CREDIT_OFF);
      credit_target = '1;
      wait_done(e_index, 400, "dispatch order E");
      wait_done(f_index, 400, "dispatch order F");
      credit_target = credit_without(64'(1) << OUTPUT_Y);

      e_named = model.records[e_index].partials > 0 && model.records[e_index].partial_mask[OUTPUT_X] ?
                model.records[e_index].partial_at : model.records[e_index].last_at;
      f_named = model.records[f_index].last_at;
      $display("dispatch order %0d: output %0d named for E at t=%0d (partials %0d) and for F at t=%0d", trial, OUTPUT_X,
               e_named, model.records[e_index].partials, f_named);
      if (f_named < e_named)
        passed_by_f++;
      dr22_paired_on_own_vl : assert (model.records[e_index].accept_vl[OUTPUT_X] == 0 &&
                                      model.records[f_index].accept_vl[OUTPUT_X] == 1)
      else fail($sformatf("dispatch order %0d: output %0d paired E on VL %0d and F on VL %0d, expected 0 and 1", trial,
                          OUTPUT_X, model.records[e_index].accept_vl[OUTPUT_X],
                          model.records[f_index].accept_vl[OUTPUT_X]));
      dr22_partial_without_credit : assert (model.records[e_index].partials > 0 &&
                                            model.records[e_index].partial_at < model.records[e_index].last_at - CREDIT_OFF / 2)
      else fail($sformatf("dispatch order %0d: E's partial dispatch waited for Y's credit (partial at t=%0d, last at t=%0d)",
                          trial, model.records[e_index].partial_at, model.records[e_index].last_at));
      core_cycles(50);
    end
    $display("dispatch order: F passed E on output %0d in %0d of %0d trials", OUTPUT_X, passed_by_f, TRIALS);
    if (passed_by_f == 0)
      fail("dispatch order: F's last dispatch never passed E's partial one, so the case was not reached");
    credit_mode = CREDIT_ALL;
    drain("dispatch order");
    check_counts("dispatch order", 1'b0);
    reg_write(GRADE, GRADE_RESET);
  endtask

  // FLOW PREDECESSOR TAKEN BEFORE THE NEXT ALLOCATION (DR-24)
  // Descriptors A, B and C of one flow need X and Y, in two quadrants. A goes alone into entry 0,
  // and X and Y accept it together, so its last release is taken for dispatch at the same time in
  // each trial. B is sent a few cycles later in each trial than in the one before. It takes entry
  // 1 while A is held and entry 0 once A's entry has come back, and the sweep must see both. Just
  // before that return, A's last release has been taken while the front end still names A as
  // B's predecessor. C comes after A has gone and takes A's old entry when B holds entry 1. A top
  // that kept A as B's predecessor would then make B wait for C, which follows B. Background
  // traffic keeps last releases waiting, X accepts B and then C, and their partial releases wait
  // together. Each must be dispatched within the bound.
  task automatic test_flow_reuse();
    localparam int LINK = 3;
    localparam int X = 40;
    localparam int Y = 20;
    localparam int HOLD = 8;
    localparam int FIRST_OFFSET = -6;
    localparam int LAST_OFFSET = 14;
    localparam logic [15:0] MLID = 16'hC7E5;
    logic [63:0] flow_outputs;
    logic [PORTS-1:0] background;
    int before_return;
    int after_return;
    bit stuck;

    start_slice(0, HOLD);
    reg_write(GRADE, 32'h0020_1001);
    flow_outputs = (64'(1) << X) | (64'(1) << Y);
    set_mask(MLID, flow_outputs);
    for (int q = 0; q < 4; q++)
      set_vl_word(q, LINK, 0, random_vl_word(0));
    background = ~(PORTS'(1) << LINK);
    background_traffic(background, flow_outputs, 4);
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(flow_outputs);
    valid_percent = 100;
    length_mode = LENGTH_KB;
    enable();
    core_cycles(4);

    before_return = 0;
    after_return = 0;
    stuck = 1'b0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET && !stuck; offset++) begin
      int a;
      int b;
      int c;
      int b_entry;
      int c_entry;
      longint granted;
      longint limit;

      // A alone, accepted by X and Y together, and B sent offset cycles after their credit
      send_one(LINK, MLID, 4'd0, a);
      core_cycles(20);
      granted = -1;
      for (int waited = FIRST_OFFSET; waited < 60; waited++) begin
        if (waited == 0) begin
          credit_target[X*VLS +: VLS] = '1;
          credit_target[Y*VLS +: VLS] = '1;
          granted = cycle;
        end
        if (waited == offset)
          script[LINK].push_back({4'd0, MLID});
        core_cycles(1);
        if (granted >= 0 && out_accept[X])
          credit_target[X*VLS +: VLS] = '0;
        if (granted >= 0 && out_accept[Y])
          credit_target[Y*VLS +: VLS] = '0;
      end
      wait_done(a, 100, "flow reuse, A");
      b = latest_record(LINK, MLID);
      if (b == a)
        fail($sformatf("flow reuse at offset %0d: link %0d did not take B", offset, LINK));
      core_cycles(10);
      send_one(LINK, MLID, 4'd0, c);

      // B and C on X amid background traffic
      gen_on = background;
      core_cycles(150);
      let_go(X, 1, "flow reuse, B");
      let_go(X, 1, "flow reuse, C");
      limit = cycle + mcf_ref_model::dispatch_wait_bound(HOLD);
      while (!(model.records[b].fired[X] && model.records[c].fired[X]) && cycle < limit)
        core_cycles(1);
      b_entry = model.accept_log[X][model.accept_log[X].size() - 2].entry;
      c_entry = model.accept_log[X][model.accept_log[X].size() - 1].entry;
      $display("flow reuse: B sent %0d cycles after A's credit, A's last dispatch %0d cycles after it, B in entry %0d, C in entry %0d",
               offset, model.records[a].last_at - granted, b_entry, c_entry);
      if (b_entry == model.records[a].entry)
        after_return++;
      else
        before_return++;
      dr24_flow_reuse_dispatched : assert (model.records[b].fired[X] && model.records[c].fired[X])
      else begin
        fail($sformatf("flow reuse at offset %0d: output %0d's accepts of B (entry %0d) and C (entry %0d) were not both dispatched within %0d cycles",
                       offset, X, b_entry, c_entry, mcf_ref_model::dispatch_wait_bound(HOLD)));
        stuck = 1'b1;
      end

      gen_on = '0;
      credit_target = '1;
      wait_done(b, 300, "flow reuse, B");
      wait_done(c, 300, "flow reuse, C");
      drain("flow reuse");
      credit_target = credit_without(flow_outputs);
    end
    $display("flow reuse: B took a new entry in %0d trials and A's returned entry in %0d", before_return,
             after_return);
    if (!stuck && (before_return == 0 || after_return == 0))
      fail("flow reuse: the sweep did not cross the return of A's entry");
    credit_mode = CREDIT_ALL;
    reg_write(GRADE, GRADE_RESET);
  endtask

  // SUCCESSOR OF A PREDECESSOR THAT KEEPS RELEASING (DR-25)
  // P and then S of one flow need X (quadrant 0), five outputs Z in quadrants 1 to 3 and W.
  // Background traffic keeps last releases waiting in most cycles, so a partial release mostly
  // waits until it is aged at the third tick of the 16-cycle age counter after it joined. X
  // accepts P and, after P's first partial release, S, whose partial release then waits while P
  // has one waiting. The Zs accept P one at a time, 48 cycles apart, so that each of P's partial
  // releases joins at the same phase of the counter.
  //
  // The phase is found first with P alone: X accepts at each phase and the first Z 48 cycles
  // later. At the latest phase whose two releases are still dispatched apart, the second joins in
  // the cycle after the first is taken, so P has a release waiting in every cycle until W
  // accepts, unless a cycle with no last release waiting takes one early. Trials with S run at
  // that phase, and S must still be dispatched within the bound, which needs P to go first.
  task automatic flow_wait_pass(int phase, bit with_successor, output int p, output int s);
    localparam int X = 9;
    localparam int PERIOD = 48;
    localparam logic [15:0] MLID = 16'hC7E9;
    int zs [5] = '{20, 27, 36, 45, 52};
    int train;
    longint base;

    train = with_successor ? 5 : 1;
    send_on_link(3, MLID, p);
    s = -1;
    if (with_successor)
      send_on_link(3, MLID, s);
    core_cycles(30);
    while (cycle % 16 != phase)
      core_cycles(1);
    base = cycle;

    // X for P and then S, each Z for P alone
    credit_target[X*VLS +: VLS] = '1;
    for (int i = 0; i < train; i++) begin
      run_until(base + PERIOD * (i + 1));
      credit_target[zs[i]*VLS +: VLS] = '1;
      while (!out_accept[zs[i]] && cycle < base + PERIOD * (i + 1) + 20)
        core_cycles(1);
      credit_target[zs[i]*VLS +: VLS] = '0;
    end
    run_until(base + PERIOD * (train + 1));
    credit_target = '1;
    wait_done(p, 400, "flow wait, P");
    if (with_successor)
      wait_done(s, 400, "flow wait, S");
  endtask

  task automatic test_flow_wait();
    localparam int LINK = 3;
    localparam int X = 9;
    localparam int W = 58;
    localparam int HOLD = 8;
    localparam int TRIALS = 12;
    localparam logic [15:0] MLID = 16'hC7E9;
    int zs [5] = '{20, 27, 36, 45, 52};
    logic [63:0] flow_outputs;
    logic [PORTS-1:0] background;
    int delay [16];
    bit merged [16];
    int phase;
    int longest;

    start_slice(0, HOLD);
    reg_write(GRADE, 32'h0020_1001);
    flow_outputs = (64'(1) << X) | (64'(1) << W);
    foreach (zs[i])
      flow_outputs[zs[i]] = 1'b1;
    set_mask(MLID, flow_outputs);
    for (int q = 0; q < 4; q++)
      set_vl_word(q, LINK, 0, random_vl_word(0));
    background = ~(PORTS'(1) << LINK);
    background_traffic(background, flow_outputs, 16);
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(flow_outputs);
    valid_percent = 100;
    length_mode = LENGTH_KB;
    enable();
    gen_on = background;
    core_cycles(200);

    // Phase of the age counter, twice at each phase
    for (int k = 0; k < 16; k++) begin
      delay[k] = -1;
      merged[k] = 1'b0;
    end
    for (int trial = 0; trial < 32; trial++) begin
      int p;
      int s;
      flow_wait_pass(trial % 16, 1'b0, p, s);
      credit_target = credit_without(flow_outputs);
      if (model.records[p].partials == 0 || model.records[p].partial_mask[zs[0]])
        merged[trial % 16] = 1'b1;
      else if (model.records[p].partial_at - model.records[p].accept_at[X] > delay[trial % 16])
        delay[trial % 16] = int'(model.records[p].partial_at - model.records[p].accept_at[X]);
      core_cycles(20);
    end
    phase = -1;
    for (int k = 0; k < 16; k++)
      if (!merged[k] && (phase < 0 || delay[k] > delay[phase]))
        phase = k;
    begin
      string text;
      text = "";
      for (int k = 0; k < 16; k++)
        text = {text, merged[k] ? " merged" : $sformatf(" %0d", delay[k])};
      $display("flow wait: P's first partial dispatch after its accept at phases 0 to 15:%s", text);
    end
    if (phase < 0 || merged.sum() with (int'(item)) == 0) begin
      fail("flow wait: no phase at which P's second partial release joins the first");
      phase = 0;
    end

    // S behind P at that phase
    longest = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int p;
      int s;
      int waited;
      longint named_at;
      flow_wait_pass(phase, 1'b1, p, s);
      credit_target = credit_without(flow_outputs);
      named_at = model.records[s].partials > 0 && model.records[s].partial_mask[X] ? model.records[s].partial_at :
                 model.records[s].last_at;
      waited = int'(named_at - model.records[s].accept_at[X]);
      if (waited > longest)
        longest = waited;
      $display("flow wait at phase %0d: P had %0d partial dispatches, S waited %0d cycles at output %0d", phase,
               model.records[p].partials, waited, X);
      core_cycles(20);
    end
    $display("FIGURE flow_wait_longest_cycles %0d", longest);
    gen_on = '0;
    credit_target = '1;
    drain("flow wait");
    credit_mode = CREDIT_ALL;
    reg_write(GRADE, GRADE_RESET);
  endtask

  // OUT-OF-RANGE DESCRIPTOR BETWEEN TWO OF A FLOW (DR-27)
  // Link L sends P1 with MLID 0xC005, then 0xD005 and then P3 with 0xC005 again, all on one SL.
  // 0xD005 is outside the slice's range, so it has an empty mask, belongs to no flow and leaves
  // at once. P1 and P3 need output X, which gets no credit until all three are in. A marker of
  // another link in entry 0 has moved X's pointer to entry 1 beforehand, so P1 takes entry 0 and
  // P3 a higher one, and X takes P3 first unless P3 waits for P1. In the first round P3 comes
  // while 0xD005 is held, in the second once it has gone.
  task automatic test_flow_out_of_range();
    localparam int LINK = 6;
    localparam int MARK_LINK = 2;
    localparam int X = 44;
    localparam logic [3:0] SL = 4'd3;
    localparam logic [15:0] MLID = 16'hC005;
    localparam logic [15:0] OUTSIDE = 16'hD005;
    localparam logic [15:0] MARK_MLID = 16'hC00A;

    start_slice(0, -1);
    set_mask(MLID, 64'(1) << X);
    set_mask(MARK_MLID, 64'(1) << X);
    set_vl_word(X / 16, LINK, SL, random_vl_word(0));
    set_vl_word(X / 16, MARK_LINK, 0, random_vl_word(0));
    table_flush();
    credit_mode = CREDIT_DIRECT;
    credit_target = credit_without(64'(1) << X);
    enable();
    core_cycles(4);

    for (int round = 0; round < 2; round++) begin
      int mark;
      int first;
      int outside;
      int third;
      string what;
      what = round == 0 ? "out of range, 0xD005 held" : "out of range, 0xD005 gone";

      send_one(MARK_LINK, MARK_MLID, 4'd0, mark);
      core_cycles(20);
      let_go(X, 1, what);
      wait_done(mark, 100, what);
      if (model.records[mark].entry != 0)
        fail($sformatf("%s: the marker took entry %0d, not 0", what, model.records[mark].entry));
      core_cycles(10);

      send_one(LINK, MLID, SL, first);
      send_one(LINK, OUTSIDE, SL, outside);
      if (round == 1) begin
        wait_done(outside, 100, what);
        core_cycles(10);
      end
      send_one(LINK, MLID, SL, third);
      core_cycles(20);
      expect_flow_order(X, first, third, what);
      $display("%s: P1 in entry %0d, 0xD005 in entry %0d, P3 in entry %0d", what, model.records[first].entry,
               model.records[outside].entry, model.records[third].entry);
      drain(what);
    end
    credit_mode = CREDIT_ALL;
  endtask

  // MAIN
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5678);
    if (rng == 0)
      rng = 1;

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "wide_masks": test_wide_masks();
      "hold_min": test_hold_min();
      "credit_drop": test_credit_drop();
      "credit_partial": test_credit_partial();
      "edge_masks": test_edge_masks();
      "table_traffic": test_table_traffic();
      "window_full_rate": test_window_full_rate();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "entry_reuse": test_entry_reuse();
      "registers": test_registers();
      "random": test_random();
      "dispatch_order": test_dispatch_order();
      "flow_order": test_flow_order();
      "flow_reuse": test_flow_reuse();
      "flow_wait": test_flow_wait();
      "flow_out_of_range": test_flow_out_of_range();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: the run did not end in %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  task automatic finish_run();
    if ($test$plusargs("dump_partials"))
      for (int i = 0, shown = 0; i < model.records.size() && shown < 12; i++)
        if (model.records[i].partials > 0) begin
          shown++;
          $display("partial handle %h port %0d taken %0d partial_at %0d mask %h last_at %0d mask %h",
                   model.records[i].handle, model.records[i].port, model.records[i].taken,
                   model.records[i].partial_at, model.records[i].partial_mask, model.records[i].last_at,
                   model.records[i].last_mask);
          for (int o = 0; o < OUTPUTS; o++)
            if (model.records[i].accept_at[o] >= 0)
              $display("   output %0d accepted at %0d sure %b", o, model.records[i].accept_at[o],
                       model.records[i].accept_sure[o]);
        end
    model.check_free_times();
    model.check_partial_times();
    errors += model.errors;
    $display("run %s seed %0d: %0d cycles, %0d descriptors, %0d accepts, %0d errors", test_name, seed, cycle,
             model.records.size(), model.accept_count, errors);
    $display("accepts of one output 2, 3 and 4 cycles apart: %0d %0d %0d", model.short_gaps[2], model.short_gaps[3],
             model.short_gaps[4]);
    $display("FIGURE longest_accept_to_dispatch_cycles %0d", model.longest_wait);
    if (model.reuse_count > 0)
      $display("FIGURE shortest_reuse_gap_cycles %0d", model.shortest_reuse_gap);
    $display("entries accepted again after their last dispatch: %0d, %0d unpaired accepts dropped at core resets",
             model.reuse_count, model.dropped_accepts);
    $display("flow order: %0d pairs of one flow compared at an output by accept, %0d by dispatch", model.order_pairs,
             model.flow_dispatch_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
