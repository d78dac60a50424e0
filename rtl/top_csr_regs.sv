// Configuration and status registers of the slice and the table window, in the core domain.
module top_csr_regs
  import mcf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // REQUEST FROM THE SLAVE
  input  logic                                      csr_request,
  input  logic                                      csr_write,
  input  logic [CSR_ADDR_BITS-3:0]                  csr_address,
  input  logic [CSR_DATA_BITS-1:0]                  csr_wdata,
  input  logic [CSR_DATA_BITS/8-1:0]                csr_wstrb,
  output logic                                      csr_ack,
  output logic                                      csr_busy,
  output logic                                      csr_error,
  output logic [CSR_DATA_BITS-1:0]                  csr_rdata,

  // COUNTS
  input  logic                                      count_alloc,
  input  logic                                      count_last,
  input  logic [$clog2(ENTRIES+1)-1:0]              count_partial,

  // CONFIGURATION
  output logic                                      cfg_enable,
  output logic [1:0]                                cfg_slice_id,
  output logic [HOLD_BITS-1:0]                      cfg_hold_time,
  output logic [DEPTH_BITS-1:0]                     cfg_depth_threshold,
  output logic [SHARE_BITS-1:0]                     cfg_share_high,
  output logic [SHARE_BITS-1:0]                     cfg_share_low,

  // TABLE WINDOW
  output logic                                      cfg_hold,
  input  logic                                      cfg_hold_ack,
  output logic [QUADRANTS-1:0]                      cfg_tbl_valid,
  output logic                                      cfg_tbl_write,
  output logic [MACRO_BITS-1:0]                     cfg_tbl_macro,
  output logic [TABLE_ADDR_BITS-1:0]                cfg_tbl_addr,
  output logic [WORD_BITS-1:0]                      cfg_tbl_wdata,
  input  logic [QUADRANTS-1:0]                      cfg_tbl_ack,
  input  logic [QUADRANTS-1:0][WORD_BITS-1:0]       cfg_tbl_rdata
);

  // REGISTER MAP
  // Word addresses, byte address bits 11:2.
  localparam logic [CSR_ADDR_BITS-3:0] SLICE_INFO    = 10'h000;
  localparam logic [CSR_ADDR_BITS-3:0] CONTROL       = 10'h001;
  localparam logic [CSR_ADDR_BITS-3:0] SLICE_ID      = 10'h002;
  localparam logic [CSR_ADDR_BITS-3:0] HOLD_TIME     = 10'h003;
  localparam logic [CSR_ADDR_BITS-3:0] GRADE         = 10'h004;
  localparam logic [CSR_ADDR_BITS-3:0] DESC_COUNT    = 10'h008;
  localparam logic [CSR_ADDR_BITS-3:0] LAST_COUNT    = 10'h009;
  localparam logic [CSR_ADDR_BITS-3:0] PARTIAL_COUNT = 10'h00A;
  localparam logic [CSR_ADDR_BITS-3:0] TABLE_ADDR    = 10'h010;
  localparam logic [CSR_ADDR_BITS-3:0] TABLE_DATA_LO = 10'h011;
  localparam logic [CSR_ADDR_BITS-3:0] TABLE_DATA_HI = 10'h012;
  localparam logic [CSR_ADDR_BITS-3:0] TABLE_CMD     = 10'h013;

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [HOLD_BITS-1:0] HOLD_MIN = 8'd8;
  localparam logic [HOLD_BITS-1:0] HOLD_RESET = 8'd8;
  localparam logic [CSR_DATA_BITS-1:0] INFO = {8'd0, 8'(PORTS), 8'(OUTPUTS), 8'(ENTRIES)};

  logic                          start;
  logic                          command;
  logic                          macro_valid;
  logic                          window_start;
  logic                          register_write;
  logic                          window_wait;
  logic                          window_done;
  logic                          table_load;
  logic                          config_enable;
  logic                          config_clk;
  logic [1:0]                    table_quad;
  logic [CSR_DATA_BITS-1:0]      desc_count;
  logic [CSR_DATA_BITS-1:0]      last_count;
  logic [CSR_DATA_BITS-1:0]      partial_count;
  logic [CSR_DATA_BITS-1:0]      table_data_lo;
  logic [CSR_DATA_BITS-1:0]      table_data_hi;
  logic [CSR_DATA_BITS-1:0]      read_data;
  logic                          alloc_event;
  logic                          last_event;
  logic [$clog2(ENTRIES+1)-1:0]  partial_events;

  // ACCESS DECODE
  // The slave holds its request fields until the acknowledge, so they are read here directly.
  assign start = csr_request && !csr_ack && !cfg_hold;
  assign command = (csr_wdata[1:0] == COMMAND_READ) || (csr_wdata[1:0] == COMMAND_WRITE);
  assign macro_valid = (cfg_tbl_macro <= MACRO_BITS'(MAP_MACRO));

  always_comb begin
    case (csr_address)
      SLICE_INFO, DESC_COUNT, LAST_COUNT, PARTIAL_COUNT: csr_error = csr_write;
      CONTROL, SLICE_ID, HOLD_TIME, GRADE: csr_error = 1'b0;
      TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI: csr_error = 1'b0;
      TABLE_CMD: csr_error = !csr_write || (command && !macro_valid);
      default: csr_error = 1'b1;
    endcase
  end

  assign window_start = start && csr_write && (csr_address == TABLE_CMD) && command && macro_valid;
  assign register_write = start && csr_write && !csr_error;

  // READ DATA
  always_comb begin
    case (csr_address)
      SLICE_INFO: read_data = INFO;
      CONTROL: read_data = 32'(cfg_enable);
      SLICE_ID: read_data = 32'(cfg_slice_id);
      HOLD_TIME: read_data = 32'(cfg_hold_time);
      GRADE: read_data = {8'd0, cfg_share_high, cfg_share_low, 4'd0, cfg_depth_threshold};
      DESC_COUNT: read_data = desc_count;
      LAST_COUNT: read_data = last_count;
      PARTIAL_COUNT: read_data = partial_count;
      TABLE_ADDR: read_data = {18'd0, table_quad, 1'b0, cfg_tbl_macro, cfg_tbl_addr};
      TABLE_DATA_LO: read_data = table_data_lo;
      TABLE_DATA_HI: read_data = table_data_hi;
      default: read_data = '0;
    endcase
  end

  assign csr_rdata = csr_error ? '0 : read_data;

  // ACKNOWLEDGE
  // A register access is acknowledged on the edge it is seen, a window access when the
  // quadrant answers. The acknowledge stays until the slave drops its request.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else if ((start && !window_start) || window_done) begin
      csr_ack <= 1'b1;
    end else if (!csr_request) begin
      csr_ack <= 1'b0;
    end
  end

  assign csr_busy = cfg_hold;

  // TABLE WINDOW
  // Allocations are held first, so the access never meets a lookup in the same cycle.
  assign window_done = window_wait && cfg_tbl_ack[table_quad];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
      window_wait <= 1'b0;
      cfg_tbl_valid <= '0;
    end else begin
      cfg_tbl_valid <= '0;
      if (window_start) begin
        cfg_hold <= 1'b1;
      end else if (cfg_hold && !window_wait && cfg_hold_ack) begin
        window_wait <= 1'b1;
        cfg_tbl_valid[table_quad] <= 1'b1;
      end else if (window_done) begin
        cfg_hold <= 1'b0;
        window_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_start) begin
      cfg_tbl_write <= (csr_wdata[1:0] == COMMAND_WRITE);
    end
  end

  assign cfg_tbl_wdata = {table_data_hi, table_data_lo};

  // CONFIGURATION REGISTERS
  // These change only on a register write or a window read, so they share one clock gate.
  // The gate is open during reset for the synchronous reset values.
  assign table_load = window_done && !cfg_tbl_write;
  assign config_enable = !rst_n || register_write || table_load;

  mcf_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_slice_id <= '0;
      cfg_hold_time <= HOLD_RESET;
      cfg_depth_threshold <= DEPTH_BITS'(6);
      cfg_share_low <= SHARE_BITS'(8'h10);
      cfg_share_high <= SHARE_BITS'(8'h20);
      cfg_tbl_addr <= '0;
      cfg_tbl_macro <= '0;
      table_quad <= '0;
      table_data_lo <= '0;
      table_data_hi <= '0;
    end else if (table_load) begin
      table_data_lo <= cfg_tbl_rdata[table_quad][31:0];
      table_data_hi <= cfg_tbl_rdata[table_quad][63:32];
    end else if (register_write) begin
      case (csr_address)
        CONTROL: begin
          if (csr_wstrb[0]) begin
            cfg_enable <= csr_wdata[0];
          end
        end
        SLICE_ID: begin
          if (csr_wstrb[0]) begin
            cfg_slice_id <= csr_wdata[1:0];
          end
        end
        HOLD_TIME: begin
          if (csr_wstrb[0]) begin
            cfg_hold_time <= (csr_wdata[7:0] < HOLD_MIN) ? HOLD_MIN : csr_wdata[7:0];
          end
        end
        GRADE: begin
          if (csr_wstrb[0]) begin
            cfg_depth_threshold <= csr_wdata[3:0];
          end
          if (csr_wstrb[1]) begin
            cfg_share_low <= csr_wdata[15:8];
          end
          if (csr_wstrb[2]) begin
            cfg_share_high <= csr_wdata[23:16];
          end
        end
        TABLE_ADDR: begin
          if (csr_wstrb[0]) begin
            cfg_tbl_addr <= csr_wdata[7:0];
          end
          if (csr_wstrb[1]) begin
            cfg_tbl_macro <= csr_wdata[10:8];
            table_quad <= csr_wdata[13:12];
          end
        end
        TABLE_DATA_LO: begin
          for (int b = 0; b < 4; b++) begin
            if (csr_wstrb[b]) begin
              table_data_lo[8*b +: 8] <= csr_wdata[8*b +: 8];
            end
          end
        end
        TABLE_DATA_HI: begin
          for (int b = 0; b < 4; b++) begin
            if (csr_wstrb[b]) begin
              table_data_hi[8*b +: 8] <= csr_wdata[8*b +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  // The events come from the combine and dispatch logic at the far end of the top, so they
  // are registered here before the 32-bit adders.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_event <= 1'b0;
      last_event <= 1'b0;
      partial_events <= '0;
      desc_count <= '0;
      last_count <= '0;
      partial_count <= '0;
    end else begin
      alloc_event <= count_alloc;
      last_event <= count_last;
      partial_events <= count_partial;
      desc_count <= desc_count + CSR_DATA_BITS'(alloc_event);
      last_count <= last_count + CSR_DATA_BITS'(last_event);
      partial_count <= partial_count + CSR_DATA_BITS'(partial_events);
    end
  end

  // ASSERTIONS
  a_tbl_valid_one: assert property (@(posedge core_clk) disable iff (!rst_n)
    $onehot0(cfg_tbl_valid));

  a_tbl_valid_held: assert property (@(posedge core_clk) disable iff (!rst_n)
    (cfg_tbl_valid != '0) |-> (cfg_hold && cfg_hold_ack));

  a_hold_ack_clear: assert property (@(posedge core_clk) disable iff (!rst_n)
    window_start |-> !cfg_hold_ack);

endmodule
