// Directed test of the register block and resets: map, strobes, SLVERR, table window and resets.
`timescale 1ns/1ps
module tb_top_csr;
  import mcf_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                                   core_clk = 1'b0;
  logic                                   csr_clk = 1'b0;
  logic                                   core_rst_n = 1'b0;
  logic                                   csr_rst_n = 1'b0;

  logic                                   frontend_rst_n;
  logic [QUADRANTS-1:0]                   quad_rst_n;
  logic                                   combine_rst_n;
  logic                                   dispatch_rst_n;
  logic                                   regs_rst_n;
  logic                                   axi_rst_n;
  logic                                   axi_core_ready;

  logic                                   axil_awvalid = 1'b0;
  logic                                   axil_awready;
  logic [CSR_ADDR_BITS-1:0]               axil_awaddr = '0;
  logic                                   axil_wvalid = 1'b0;
  logic                                   axil_wready;
  logic [CSR_DATA_BITS-1:0]               axil_wdata = '0;
  logic [CSR_DATA_BITS/8-1:0]             axil_wstrb = '0;
  logic                                   axil_bvalid;
  logic                                   axil_bready = 1'b0;
  logic [1:0]                             axil_bresp;
  logic                                   axil_arvalid = 1'b0;
  logic                                   axil_arready;
  logic [CSR_ADDR_BITS-1:0]               axil_araddr = '0;
  logic                                   axil_rvalid;
  logic                                   axil_rready = 1'b0;
  logic [CSR_DATA_BITS-1:0]               axil_rdata;
  logic [1:0]                             axil_rresp;

  logic                                   count_alloc = 1'b0;
  logic                                   count_last = 1'b0;
  logic [$clog2(ENTRIES+1)-1:0]           count_partial = '0;

  logic                                   cfg_enable;
  logic [1:0]                             cfg_slice_id;
  logic [HOLD_BITS-1:0]                   cfg_hold_time;
  logic [DEPTH_BITS-1:0]                  cfg_depth_threshold;
  logic [SHARE_BITS-1:0]                  cfg_share_high;
  logic [SHARE_BITS-1:0]                  cfg_share_low;
  logic                                   cfg_hold;
  logic                                   cfg_hold_ack = 1'b0;
  logic [QUADRANTS-1:0]                   cfg_tbl_valid;
  logic                                   cfg_tbl_write;
  logic [MACRO_BITS-1:0]                  cfg_tbl_macro;
  logic [TABLE_ADDR_BITS-1:0]             cfg_tbl_addr;
  logic [WORD_BITS-1:0]                   cfg_tbl_wdata;
  logic [QUADRANTS-1:0]                   cfg_tbl_ack = '0;
  logic [QUADRANTS-1:0][WORD_BITS-1:0]    cfg_tbl_rdata;

  int errors = 0;
  int core_cycle = 0;

  // CLOCKS
  // csr_clk rises with every second core_clk edge, both from one origin.
  always #5 core_clk = ~core_clk;

  initial begin
    #5;
    forever begin
      csr_clk = 1'b1;
      #10;
      csr_clk = 1'b0;
      #10;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DESIGN
  top_reset u_reset (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .frontend_rst_n (frontend_rst_n),
    .quad_rst_n     (quad_rst_n),
    .combine_rst_n  (combine_rst_n),
    .dispatch_rst_n (dispatch_rst_n),
    .regs_rst_n     (regs_rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_core_ready (axi_core_ready)
  );

  top_csr u_csr (
    .core_clk            (core_clk),
    .csr_clk             (csr_clk),
    .regs_rst_n          (regs_rst_n),
    .axi_rst_n           (axi_rst_n),
    .axi_core_ready      (axi_core_ready),
    .scan_en             (1'b0),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .count_alloc         (count_alloc),
    .count_last          (count_last),
    .count_partial       (count_partial),
    .cfg_enable          (cfg_enable),
    .cfg_slice_id        (cfg_slice_id),
    .cfg_hold_time       (cfg_hold_time),
    .cfg_depth_threshold (cfg_depth_threshold),
    .cfg_share_high      (cfg_share_high),
    .cfg_share_low       (cfg_share_low),
    .cfg_hold            (cfg_hold),
    .cfg_hold_ack        (cfg_hold_ack),
    .cfg_tbl_valid       (cfg_tbl_valid),
    .cfg_tbl_write       (cfg_tbl_write),
    .cfg_tbl_macro       (cfg_tbl_macro),
    .cfg_tbl_addr        (cfg_tbl_addr),
    .cfg_tbl_wdata       (cfg_tbl_wdata),
    .cfg_tbl_ack         (cfg_tbl_ack),
    .cfg_tbl_rdata       (cfg_tbl_rdata)
  );

  // FRONT END MODEL
  // The hold is acknowledged two cycles after it is raised, as if one allocation drained.
  logic hold_seen;

  always @(posedge core_clk) begin
    hold_seen <= cfg_hold && frontend_rst_n;
    cfg_hold_ack <= hold_seen && cfg_hold;
  end

  // QUADRANT MODELS
  // Each answers a table access after access_delay cycles. The tables keep their contents.
  logic [WORD_BITS-1:0] table_word[QUADRANTS][5][256];
  int                   access_delay = 3;
  int                   accesses[QUADRANTS];
  int                   countdown[QUADRANTS];
  logic                 access_write[QUADRANTS];
  logic [2:0]           access_macro[QUADRANTS];
  logic [7:0]           access_addr[QUADRANTS];
  logic [WORD_BITS-1:0] access_data[QUADRANTS];

  initial begin
    for (int q = 0; q < QUADRANTS; q++) begin
      accesses[q] = 0;
      countdown[q] = 0;
      for (int m = 0; m < 5; m++) begin
        for (int a = 0; a < 256; a++) begin
          table_word[q][m][a] = {32'(q), 8'(m), 8'(a), 16'hBEEF};
        end
      end
    end
  end

  always @(posedge core_clk) begin
    for (int q = 0; q < QUADRANTS; q++) begin
      cfg_tbl_ack[q] <= 1'b0;
      if (!quad_rst_n[q] || core_cycle < 4) begin
        countdown[q] = 0;
      end else if (cfg_tbl_valid[q]) begin
        if (!(cfg_hold && cfg_hold_ack)) begin
          $display("ERROR table access to quadrant %0d without the hold", q);
          errors++;
        end
        if (cfg_tbl_macro > 3'd4) begin
          $display("ERROR table access to macro %0d", cfg_tbl_macro);
          errors++;
        end
        accesses[q]++;
        countdown[q] = access_delay;
        access_write[q] = cfg_tbl_write;
        access_macro[q] = cfg_tbl_macro;
        access_addr[q] = cfg_tbl_addr;
        access_data[q] = cfg_tbl_wdata;
      end else if (countdown[q] > 0) begin
        countdown[q]--;
        if (countdown[q] == 0) begin
          if (access_write[q]) begin
            table_word[q][access_macro[q]][access_addr[q]] = access_data[q];
          end
          cfg_tbl_rdata[q] <= table_word[q][access_macro[q]][access_addr[q]];
          cfg_tbl_ack[q] <= 1'b1;
        end
      end
    end
  end

  // MONITORS
  // No handshake completes on an edge where the logic behind the port is reset.
  always @(posedge csr_clk) begin
    if ((axil_awvalid && axil_awready) || (axil_arvalid && axil_arready)) begin
      if (!axi_rst_n || !regs_rst_n) begin
        $display("ERROR address handshake during reset at core cycle %0d", core_cycle);
        errors++;
      end
    end
    if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
      if (!axi_rst_n) begin
        $display("ERROR response handshake during reset at core cycle %0d", core_cycle);
        errors++;
      end
    end
  end

  // The partitions register rst_n once more, so they and the top's own logic leave reset together.
  logic partition_rst_n;

  always @(posedge core_clk) begin
    partition_rst_n <= frontend_rst_n;
    if (core_cycle > 4 && (partition_rst_n !== combine_rst_n || partition_rst_n !== regs_rst_n ||
                           partition_rst_n !== dispatch_rst_n)) begin
      $display("ERROR reset stages out of step at core cycle %0d", core_cycle);
      errors++;
    end
  end

  // AXI MASTER
  task automatic csr_step(input int count = 1);
    repeat (count) @(posedge csr_clk);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output logic done);
    logic ready_now;
    int   wait_cycles;
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    forever begin
      ready_now = axil_awready && axil_wready;
      if (axil_awready !== axil_wready) begin
        $display("ERROR awready and wready apart");
        errors++;
      end
      csr_step();
      if (ready_now) break;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    done = 1'b0;
    resp = 2'bxx;
    for (wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      ready_now = axil_bvalid;
      resp = axil_bresp;
      csr_step();
      if (ready_now) begin
        done = 1'b1;
        break;
      end
    end
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic ready_now;
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    forever begin
      ready_now = axil_arready;
      csr_step();
      if (ready_now) break;
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    forever begin
      ready_now = axil_rvalid;
      data = axil_rdata;
      resp = axil_rresp;
      csr_step();
      if (ready_now) break;
    end
    axil_rready = 1'b0;
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] want);
    logic [1:0] resp;
    logic       done;
    axi_write(addr, data, strb, resp, done);
    if (!done || resp !== want) begin
      $display("ERROR write %h: done %b resp %b, expected %b", addr, done, resp, want);
      errors++;
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== want || resp !== want_resp) begin
      $display("ERROR read %h: %h resp %b, expected %h %b", addr, data, resp, want, want_resp);
      errors++;
    end
  endtask

  logic [31:0] info;
  logic [1:0]  resp;
  logic        done;
  int          access_total;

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
    info = {8'd0, 8'd16, 8'd64, 8'(ENTRIES)};

    // RESET
    repeat (10) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #1;

    // RESET VALUES
    read_check(12'h000, info, OKAY);
    read_check(12'h004, 32'h0, OKAY);
    read_check(12'h008, 32'h0, OKAY);
    read_check(12'h00C, 32'd12, OKAY);
    read_check(12'h010, 32'h0020_1006, OKAY);
    read_check(12'h020, 32'h0, OKAY);
    read_check(12'h024, 32'h0, OKAY);
    read_check(12'h028, 32'h0, OKAY);
    read_check(12'h040, 32'h0, OKAY);
    read_check(12'h044, 32'h0, OKAY);
    read_check(12'h048, 32'h0, OKAY);

    // WRITES AND STROBES
    write_check(12'h004, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(12'h004, 32'h1, OKAY);
    write_check(12'h00B, 32'h0000_0003, 4'hF, OKAY);
    read_check(12'h008, 32'h3, OKAY);
    if (cfg_enable !== 1'b1 || cfg_slice_id !== 2'd3) begin
      $display("ERROR configuration outputs %b %0d", cfg_enable, cfg_slice_id);
      errors++;
    end
    write_check(12'h00C, 32'h0000_0003, 4'h1, OKAY);
    read_check(12'h00C, 32'd8, OKAY);
    write_check(12'h00C, 32'h0000_0020, 4'hE, OKAY);
    read_check(12'h00C, 32'd8, OKAY);
    write_check(12'h00C, 32'h0000_0020, 4'h1, OKAY);
    read_check(12'h00C, 32'h20, OKAY);
    if (cfg_hold_time !== 8'h20) begin
      $display("ERROR hold time output %h", cfg_hold_time);
      errors++;
    end
    write_check(12'h010, 32'h00AB_CD0F, 4'h2, OKAY);
    read_check(12'h010, 32'h0020_CD06, OKAY);
    write_check(12'h010, 32'hFFAB_CD0F, 4'hF, OKAY);
    read_check(12'h010, 32'h00AB_CD0F, OKAY);
    if (cfg_depth_threshold !== 4'hF || cfg_share_low !== 8'hCD || cfg_share_high !== 8'hAB) begin
      $display("ERROR grade outputs");
      errors++;
    end
    write_check(12'h040, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(12'h040, 32'h0000_37FF, OKAY);
    write_check(12'h044, 32'h1234_5678, 4'h5, OKAY);
    read_check(12'h044, 32'h0034_0078, OKAY);

    // SLVERR
    write_check(12'h000, 32'h0, 4'hF, SLVERR);
    write_check(12'h020, 32'h5, 4'hF, SLVERR);
    write_check(12'h014, 32'h5, 4'hF, SLVERR);
    write_check(12'hFFC, 32'h5, 4'hF, SLVERR);
    read_check(12'h014, 32'h0, SLVERR);
    read_check(12'h04C, 32'h0, SLVERR);
    read_check(12'h800, 32'h0, SLVERR);
    read_check(12'h000, info, OKAY);
    read_check(12'h020, 32'h0, OKAY);

    // COUNTERS
    @(posedge core_clk);
    #1;
    for (int i = 0; i < 5; i++) begin
      count_alloc = 1'b1;
      count_last = (i < 3);
      count_partial = (i == 1) ? 2 : (i == 4) ? 3 : 0;
      @(posedge core_clk);
      #1;
    end
    count_alloc = 1'b0;
    count_last = 1'b0;
    count_partial = '0;
    read_check(12'h020, 32'd5, OKAY);
    read_check(12'h024, 32'd3, OKAY);
    read_check(12'h028, 32'd5, OKAY);

    // TABLE WINDOW WRITE AND READ
    write_check(12'h040, {18'd0, 2'd2, 1'b0, 3'd1, 8'h35}, 4'hF, OKAY);
    write_check(12'h044, 32'hCAFE_0001, 4'hF, OKAY);
    write_check(12'h048, 32'hF00D_0002, 4'hF, OKAY);
    write_check(12'h04C, 32'd2, 4'hF, OKAY);
    if (table_word[2][1][8'h35] !== 64'hF00D_0002_CAFE_0001 || accesses[2] != 1 ||
        accesses[0] + accesses[1] + accesses[3] != 0) begin
      $display("ERROR table write: %h, accesses %0d %0d %0d %0d", table_word[2][1][8'h35],
               accesses[0], accesses[1], accesses[2], accesses[3]);
      errors++;
    end
    if (cfg_hold !== 1'b0) begin
      $display("ERROR hold left on after the window access");
      errors++;
    end
    write_check(12'h044, 32'h0, 4'hF, OKAY);
    write_check(12'h048, 32'h0, 4'hF, OKAY);
    write_check(12'h04C, 32'd1, 4'hF, OKAY);
    read_check(12'h044, 32'hCAFE_0001, OKAY);
    read_check(12'h048, 32'hF00D_0002, OKAY);

    // Map macro of quadrant 3
    write_check(12'h040, {18'd0, 2'd3, 1'b0, 3'd4, 8'hC7}, 4'hF, OKAY);
    write_check(12'h04C, 32'd1, 4'hF, OKAY);
    read_check(12'h044, {8'h04, 8'hC7, 16'hBEEF}, OKAY);
    read_check(12'h048, 32'h0000_0003, OKAY);

    // Macro 5 is refused, and command 0 does nothing.
    access_total = accesses[0] + accesses[1] + accesses[2] + accesses[3];
    write_check(12'h040, {18'd0, 2'd0, 1'b0, 3'd5, 8'h01}, 4'hF, OKAY);
    write_check(12'h04C, 32'd2, 4'hF, SLVERR);
    write_check(12'h04C, 32'd0, 4'hF, OKAY);
    if (accesses[0] + accesses[1] + accesses[2] + accesses[3] != access_total) begin
      $display("ERROR table access for a refused command");
      errors++;
    end

    // WRITE AND READ IN ONE CYCLE
    // The write is taken first, so the read sees its value.
    fork
      write_check(12'h008, 32'h1, 4'hF, OKAY);
      read_check(12'h008, 32'h1, OKAY);
    join

    // CORE RESET DURING A WINDOW ACCESS
    // The access ends with SLVERR and the registers return to their reset values.
    access_delay = 40;
    write_check(12'h040, {18'd0, 2'd1, 1'b0, 3'd0, 8'h10}, 4'hF, OKAY);
    fork
      begin
        axi_write(12'h04C, 32'd2, 4'hF, resp, done);
        if (!done || resp !== SLVERR) begin
          $display("ERROR window access at core reset: done %b resp %b", done, resp);
          errors++;
        end
      end
      begin
        repeat (12) @(posedge core_clk);
        #3;
        core_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        #3;
        core_rst_n = 1'b1;
      end
    join
    access_delay = 3;

    // First access after the core reset ends.
    read_check(12'h004, 32'h0, OKAY);
    read_check(12'h008, 32'h0, OKAY);
    read_check(12'h00C, 32'd12, OKAY);
    read_check(12'h020, 32'h0, OKAY);
    if (cfg_hold !== 1'b0) begin
      $display("ERROR hold on after the core reset");
      errors++;
    end

    // CSR RESET ALONE DURING AN ACCESS
    // The transfer ends without a response and the core-domain registers are kept.
    write_check(12'h008, 32'h2, 4'hF, OKAY);
    write_check(12'h004, 32'h1, 4'hF, OKAY);
    access_delay = 30;
    write_check(12'h040, {18'd0, 2'd0, 1'b0, 3'd2, 8'h22}, 4'hF, OKAY);
    write_check(12'h044, 32'h5555_AAAA, 4'hF, OKAY);
    fork
      begin
        axi_write(12'h04C, 32'd2, 4'hF, resp, done);
      end
      begin
        csr_step(6);
        csr_rst_n = 1'b0;
        csr_step(8);
        csr_rst_n = 1'b1;
      end
    join
    if (done) begin
      $display("ERROR response after a CSR reset");
      errors++;
    end
    access_delay = 3;

    // The core side finishes the old access access_total the next transfer is taken.
    read_check(12'h008, 32'h2, OKAY);
    read_check(12'h004, 32'h1, OKAY);
    if (table_word[0][2][8'h22][31:0] !== 32'h5555_AAAA) begin
      $display("ERROR table write lost after a CSR reset");
      errors++;
    end

    // RESET SWEEPS
    // A reset lands at every phase of a write. After a core reset the write still gets a
    // response, and after either one the slave takes the next transfer.
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          axi_write(12'h008, 32'h1, 4'hF, resp, done);
          if (!done) begin
            $display("ERROR no response at core reset offset %0d", offset);
            errors++;
          end
        end
        begin
          repeat (offset) @(posedge core_clk);
          #3;
          core_rst_n = 1'b0;
          repeat (10) @(posedge core_clk);
          #3;
          core_rst_n = 1'b1;
        end
      join
      read_check(12'h00C, 32'd12, OKAY);
    end

    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          logic [31:0] data;
          axi_read(12'h00C, data, resp);
        end
        begin
          repeat (offset) @(posedge core_clk);
          #3;
          core_rst_n = 1'b0;
          repeat (10) @(posedge core_clk);
          #3;
          core_rst_n = 1'b1;
        end
      join
      read_check(12'h00C, 32'd12, OKAY);
    end

    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi_write(12'h008, 32'h3, 4'hF, resp, done);
        begin
          repeat (offset) @(posedge core_clk);
          #3;
          csr_rst_n = 1'b0;
          repeat (10) @(posedge core_clk);
          #3;
          csr_rst_n = 1'b1;
        end
      join
      read_check(12'h008, 32'h3, OKAY);
    end

    // BOTH RESETS
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    read_check(12'h004, 32'h0, OKAY);

    repeat (4) @(posedge core_clk);
    if (errors == 0) begin
      $display("PASS tb_top_csr");
    end else begin
      $fatal(1, "FAIL tb_top_csr: %0d errors", errors);
    end
    $finish;
  end

endmodule
