// Fired outputs of each entry, collected at release and cleared by the readout.
module qd_fire
  import mcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,          // registered partition reset
  input  logic                                 scan_en,

  // RELEASES
  input  logic [ENTRIES-1:0]                   released,
  input  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0] accepted,

  // READOUT
  input  logic                                 fire_valid,
  input  logic [ENTRY_BITS-1:0]                fire_entry,
  output logic [QUAD_OUTPUTS-1:0]              fire_mask
);

  logic                                 read_q;
  logic [ENTRY_BITS-1:0]                read_entry_q;
  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0] fired;
  logic [QUAD_OUTPUTS-1:0]              read_mask;

  // READOUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= fire_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry_q <= fire_entry;
  end

  // FIRED ROWS
  // A row clocks only when its entry is released or read, and during reset.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                    row_read;
    logic                    row_clk;
    logic [QUAD_OUTPUTS-1:0] row_fired;

    assign row_read = read_q & (read_entry_q == ENTRY_BITS'(e));

    mcf_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_read | released[e] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    // Outputs fired on the edge of a readout stay for the next one.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_fired <= '0;
      end else begin
        row_fired <= (row_fired & ~{QUAD_OUTPUTS{row_read}}) | (accepted[e] & {QUAD_OUTPUTS{released[e]}});
      end
    end

    assign fired[e] = row_fired;
  end

  // READOUT
  always_comb begin
    read_mask = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_entry_q == ENTRY_BITS'(e)) begin
        read_mask = read_mask | fired[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_mask <= '0;
    end else begin
      fire_mask <= read_q ? read_mask : '0;
    end
  end

endmodule
