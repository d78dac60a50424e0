`timescale 1ns/1ps

module x_check_tb;
  import mcf_pkg::*;

  localparam real CORE_PERIOD = 1.205;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;             // core edges for the reset to act
  localparam int AXI_TIMEOUT = 200;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] SLICE_ID = 12'h008;
  localparam logic [11:0] HOLD_TIME = 12'h00C;
  localparam logic [11:0] TABLE_ADDR = 12'h040;
  localparam logic [11:0] TABLE_DATA_LO = 12'h044;
  localparam logic [11:0] TABLE_DATA_HI = 12'h048;
  localparam logic [11:0] TABLE_CMD = 12'h04C;
  localparam logic [15:0] MLID = 16'hC123;

  // PORTS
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

  mcf_slice dut (.*);

  // CLOCKS
  // csr_clk rises with every second core_clk edge, as it does in the switch.
  initial begin
    core_clk = 1'b0;
    csr_clk = 1'b0;
    #(CORE_PERIOD);
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // CONTROL OUTPUTS
  // Checked on every core edge once the core and CSR resets have acted; the
  // responses only while their valid is 1.
  bit watching;
  int errors;
  int checked;
  int accepts;
  int lasts;
  longint edges;

  function automatic void unknown(string name, logic [OUTPUTS-1:0] value);
    if (errors < 20)
      $display("x_check: %s is %b at core edge %0d", name, value, edges);
    errors++;
  endfunction

  always @(posedge core_clk) begin
    edges++;
    if (watching) begin
      checked++;
      accepts += $countones(out_accept === 64'bx ? 64'b0 : out_accept);
      lasts += int'(disp_valid === 1'b1 && disp_last === 1'b1);
      if ($isunknown(desc_ready)) unknown("desc_ready", 64'(desc_ready));
      if ($isunknown(out_accept)) unknown("out_accept", out_accept);
      if ($isunknown(disp_valid)) unknown("disp_valid", 64'(disp_valid));
      if (disp_valid === 1'b1 && $isunknown(disp_last)) unknown("disp_last", 64'(disp_last));
      if ($isunknown(axil_awready)) unknown("axil_awready", 64'(axil_awready));
      if ($isunknown(axil_wready)) unknown("axil_wready", 64'(axil_wready));
      if ($isunknown(axil_arready)) unknown("axil_arready", 64'(axil_arready));
      if ($isunknown(axil_bvalid)) unknown("axil_bvalid", 64'(axil_bvalid));
      if ($isunknown(axil_rvalid)) unknown("axil_rvalid", 64'(axil_rvalid));
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) unknown("axil_bresp", 64'(axil_bresp));
      if (axil_rvalid === 1'b1 && $isunknown(axil_rresp)) unknown("axil_rresp", 64'(axil_rresp));
    end
  end

  // AXI4-LITE WRITES
  task automatic csr_tick();
    @(posedge csr_clk);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    int waited;
    csr_tick();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    waited = 0;
    while (axil_awready !== 1'b1 && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    csr_tick();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    while (axil_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    csr_tick();
    axil_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("x_check: write of %h to %h did not complete", data, address);
      errors++;
    end
  endtask

  task automatic read(logic [11:0] address);
    int waited;
    csr_tick();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    waited = 0;
    while (axil_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    csr_tick();
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (axil_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      csr_tick();
      waited++;
    end
    csr_tick();
    axil_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("x_check: read of %h did not complete (arready %b rvalid %b)", address, axil_arready, axil_rvalid);
      errors++;
    end
  endtask

  task automatic table_word(int quadrant, int macro, int address, logic [63:0] data);
    write(TABLE_ADDR, (quadrant << 12) | (macro << 8) | address);
    write(TABLE_DATA_LO, data[31:0]);
    write(TABLE_DATA_HI, data[63:32]);
    write(TABLE_CMD, 32'd2);
  endtask

  // SEQUENCE
  // Every input is known from time 0 and the registers start unknown. Only the
  // table words that the descriptors look up are written, since the tables
  // have no reset.
  initial begin
    errors = 0;
    checked = 0;
    accepts = 0;
    lasts = 0;
    edges = 0;
    watching = 1'b0;
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_mlid = '0;
    desc_sl = '0;
    desc_length = '0;
    desc_handle = '0;
    out_credit = '1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;

    // Resets
    // The design's assertions are off until the resets have acted, since the
    // registered resets that disable them are unknown before that.
    $assertoff;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    watching = 1'b1;
    $asserton;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // Registers, one table row and two descriptors on link 3
    read(HOLD_TIME);
    write(SLICE_ID, 32'd1);
    write(HOLD_TIME, 32'd8);
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++)
        table_word(q, k, MLID[11:4], k == q ? 64'h0000_0000_0000_3000 : 64'h0000_0000_0000_1000);
      table_word(q, 4, {4'd3, 4'd0}, 64'h0123_4567_0123_4567);
    end
    write(CONTROL, 32'h1);
    for (int n = 0; n < 2; n++) begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      desc_valid[3] = 1'b1;
      desc_mlid[3*MLID_BITS +: MLID_BITS] = MLID;
      desc_sl[3*SL_BITS +: SL_BITS] = 4'd0;
      desc_length[3*LENGTH_BITS +: LENGTH_BITS] = 13'd1024;
      desc_handle[3*HANDLE_BITS +: HANDLE_BITS] = 16'(n + 1);
      do begin
        @(posedge core_clk);
      end while (desc_ready[3] !== 1'b1);
      #(CORE_PERIOD / 4.0);
      desc_valid[3] = 1'b0;
    end
    repeat (200) @(posedge core_clk);
    read(12'h024);

    // Core reset alone in the middle of a read
    fork
      read(12'h020);
      begin
        repeat (3) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge core_clk);

    $display("x_check: %0d core edges checked, %0d accepts, %0d last dispatches, %0d unknown control outputs",
             checked, accepts, lasts, errors);
    if (lasts < 2)
      $display("x_check: the descriptors were not dispatched");
    if (errors == 0 && checked > 0 && lasts >= 2)
      $display("X CHECK PASS");
    else
      $error("X CHECK FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 20000);
    $error("x_check: watchdog");
    $finish;
  end

endmodule
