`timescale 1ns/1ps

module slice_change_tb;
  import mcf_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] SLICE_ID      = 12'h008;
  localparam logic [11:0] TABLE_ADDR    = 12'h040;
  localparam logic [11:0] TABLE_DATA_LO = 12'h044;
  localparam logic [11:0] TABLE_DATA_HI = 12'h048;
  localparam logic [11:0] TABLE_CMD     = 12'h04C;

  localparam real PERIOD_NS = 1.205;
  localparam int AXI_TIMEOUT = 400;              // csr cycles
  localparam int SWEEP_WRITES = 48;
  localparam int SWEEP_PORTS = 4;

  // Outputs 16q to 16q+3 of every quadrant, which hold the own output of ports 0 to 3 at any slice
  localparam logic [63:0] LOW_OUTPUTS = 64'h000F_000F_000F_000F;

  // CLOCKS, RESETS AND PORTS
  logic core_clk;
  logic csr_clk;
  logic core_rst_n;
  logic csr_rst_n;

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
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  mcf_slice dut (
    .core_clk         (core_clk),
    .csr_clk          (csr_clk),
    .core_rst_n       (core_rst_n),
    .csr_rst_n        (csr_rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_mlid        (desc_mlid),
    .desc_sl          (desc_sl),
    .desc_length      (desc_length),
    .desc_handle      (desc_handle),
    .out_credit       (out_credit),
    .out_accept       (out_accept),
    .out_accept_vl    (out_accept_vl),
    .out_accept_entry (out_accept_entry),
    .disp_valid       (disp_valid),
    .disp_last        (disp_last),
    .disp_handle      (disp_handle),
    .disp_length      (disp_length),
    .disp_ingress     (disp_ingress),
    .disp_entry       (disp_entry),
    .disp_mask        (disp_mask),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp)
  );

  // csr_clk rises with every second core_clk edge
  initial begin
    core_clk = 1'b0;
    csr_clk = 1'b0;
    #(PERIOD_NS);
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR t=%0d %s", cycle, text);
  endfunction

  // DISPATCH MONITOR
  // Every dispatch of a descriptor must name one ingress port, and that port's output must be
  // the one missing from the dispatches' masks taken together.
  typedef struct {
    logic [63:0]            expected;       // lookup mask before the own output is removed
    logic [63:0]            fired;
    int                     ingress;
    int                     count;
    bit                     done;
  } record_t;

  record_t records [int];
  int      checked = 0;
  int      partial_seen = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && disp_valid === 1'b1) begin
      int handle;
      handle = int'(disp_handle);
      if ($test$plusargs("trace"))
        $display("dispatch t=%0d handle %h last %b ingress %0d entry %0d mask %h", cycle, disp_handle, disp_last,
                 disp_ingress, disp_entry, disp_mask);
      if (!records.exists(handle)) begin
        fail($sformatf("dispatch of unknown handle %h", disp_handle));
      end else begin
        if (records[handle].count > 0 && records[handle].ingress != int'(disp_ingress))
          fail($sformatf("handle %h dispatched with ingress %0d and then %0d", disp_handle,
                         records[handle].ingress, disp_ingress));
        if (disp_mask[disp_ingress])
          fail($sformatf("handle %h: dispatch names its own ingress port %0d", disp_handle, disp_ingress));
        if ((records[handle].fired & disp_mask) != '0)
          fail($sformatf("handle %h: outputs %h dispatched twice", disp_handle, records[handle].fired & disp_mask));
        records[handle].ingress = int'(disp_ingress);
        records[handle].fired |= disp_mask;
        records[handle].count++;
        if (!disp_last)
          partial_seen++;
        if (disp_last) begin
          logic [63:0] want;
          want = records[handle].expected & ~(64'd1 << disp_ingress);
          if (records[handle].fired != want)
            fail($sformatf("handle %h: outputs %h dispatched, %h expected for ingress %0d", disp_handle,
                           records[handle].fired, want, disp_ingress));
          records[handle].done = 1'b1;
          checked++;
        end
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic csr_tick();
    @(posedge csr_clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int waited;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    waited = 0;
    while (!(axil_awready && axil_wready) && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    csr_tick();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    while (!axil_bvalid && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    if (waited >= AXI_TIMEOUT)
      fail($sformatf("write of %h to %h not completed", data, address));
    else if (axil_bresp !== 2'b00)
      fail($sformatf("write of %h to %h: response %b", data, address, axil_bresp));
    csr_tick();
    axil_bready = 1'b0;
  endtask

  task automatic table_write(int quadrant, int macro, int address, logic [63:0] data);
    reg_write(TABLE_ADDR, {18'd0, 2'(quadrant), 1'b0, 3'(macro), 8'(address)});
    reg_write(TABLE_DATA_LO, data[31:0]);
    reg_write(TABLE_DATA_HI, data[63:32]);
    reg_write(TABLE_CMD, 32'd2);
  endtask

  // DESCRIPTOR LINKS
  task automatic core_tick();
    @(posedge core_clk);
    #(PERIOD_NS / 4.0);
  endtask

  // Offers one descriptor on a link and returns after its transfer.
  task automatic send(int port, logic [15:0] handle, logic [15:0] mlid, logic [63:0] expected);
    records[int'(handle)] = '{expected: expected, fired: '0, ingress: -1, count: 0, done: 1'b0};
    desc_mlid[port*MLID_BITS +: MLID_BITS] = mlid;
    desc_sl[port*SL_BITS +: SL_BITS] = '0;
    desc_length[port*LENGTH_BITS +: LENGTH_BITS] = 13'd1024;
    desc_handle[port*HANDLE_BITS +: HANDLE_BITS] = handle;
    desc_valid[port] = 1'b1;
    while (desc_ready[port] !== 1'b1)
      core_tick();
    core_tick();
    desc_valid[port] = 1'b0;
  endtask

  task automatic wait_done(logic [15:0] handle, int limit);
    int waited;
    waited = 0;
    while (!records[int'(handle)].done && waited < limit) begin
      core_tick();
      waited++;
    end
    if (!records[int'(handle)].done)
      fail($sformatf("handle %h not dispatched in %0d cycles", handle, limit));
  endtask

  function automatic void set_credit(logic [63:0] outputs);
    for (int o = 0; o < OUTPUTS; o++)
      out_credit[o*VLS +: VLS] = outputs[o] ? 8'hFF : 8'h00;
  endfunction

  // COVERAGE OF THE WRITE EDGE
  // Allocations seen by the top within two cycles of a change of the slice number
  int near_change = 0;
  longint changed_at = -100;
  logic [1:0] slice_seen = '0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (dut.cfg_slice_id !== slice_seen)
        changed_at = cycle;
      slice_seen = dut.cfg_slice_id;
      if (dut.alloc_valid === 1'b1 && cycle - changed_at <= 2)
        near_change++;
    end
  end

  // TESTS
  initial begin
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
    // The design's assertions wait for both resets, since the registered resets start unknown
    $assertoff;
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (24) core_tick();
    $asserton;
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (24) core_tick();

    // Tables
    // MLIDs 0xC000 to 0xC00F name every output, and ports 0 to 3 map SL 0 to VL 0.
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int k = 0; k < 4; k++)
        table_write(q, k, 0, '1);
      for (int p = 0; p < SWEEP_PORTS; p++)
        table_write(q, MAP_MACRO, p * 16, '0);
    end
    reg_write(SLICE_ID, 32'd0);
    reg_write(CONTROL, 32'd1);

    // HELD ACROSS THE WRITE
    // No credit, so the descriptor is looked up with slice 0 and dispatched after slice 1 is set.
    send(1, 16'hA001, 16'hC000, '1);
    repeat (40) core_tick();
    reg_write(SLICE_ID, 32'd1);
    repeat (8) core_tick();
    set_credit('1);
    wait_done(16'hA001, 400);
    $display("held_across: handle A001 ingress %0d, outputs %h", records[32'hA001].ingress,
             records[32'hA001].fired);

    // PARTIAL BEFORE THE WRITE, LAST AFTER IT
    set_credit(64'h0000_0000_0000_FFFF);
    repeat (8) core_tick();
    send(1, 16'hB002, 16'hC000, '1);
    repeat (80) core_tick();
    if (records[32'hB002].count == 0)
      fail("handle B002 got no partial dispatch before the write");
    reg_write(SLICE_ID, 32'd2);
    repeat (8) core_tick();
    set_credit('1);
    wait_done(16'hB002, 400);
    $display("split_across: handle B002, %0d dispatches, ingress %0d, outputs %h", records[32'hB002].count,
             records[32'hB002].ingress, records[32'hB002].fired);

    // SWEEP
    // Four links send back to back while SLICE_ID is rewritten at varying distances, so that
    // allocations fall on every cycle around the edge where the register changes.
    set_credit('1);
    table_write(0, 0, 0, 64'hFFFF_FFFF_FFFF_FFFF);
    for (int q = 0; q < QUADRANTS; q++)
      for (int k = 1; k < 4; k++)
        table_write(q, k, 0, '0);
    fork
      begin
        for (int p = 0; p < SWEEP_PORTS; p++) begin
          fork
            automatic int link = p;
            begin
              for (int n = 0; n < 150; n++)
                send(link, 16'(16'hC000 + link * 256 + n), 16'(16'hC000 + n % 16), LOW_OUTPUTS);
            end
          join_none
        end
        wait fork;
      end
      begin
        for (int w = 0; w < SWEEP_WRITES; w++) begin
          repeat (w % 7) core_tick();
          reg_write(SLICE_ID, 32'((w * 3 + 1) % 4));
        end
      end
    join
    foreach (records[h])
      if (h >= 16'hC000)
        wait_done(16'(h), 2000);

    $display("sweep: %0d descriptors checked in all, %0d partial dispatches, %0d allocations within two cycles of a change",
             checked, partial_seen, near_change);
    if (near_change == 0)
      fail("the sweep put no allocation near a change of the slice number");
    if (errors != 0)
      $fatal(1, "SLICE CHANGE FAIL (%0d errors)", errors);
    $display("SLICE CHANGE PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $fatal(1, "SLICE CHANGE FAIL (watchdog, %0d errors)", errors);
  end

endmodule
