// Simulation model of the 256-word, 64-bit single-port SRAM macro of the table.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // ACCESS
  // A write replaces the whole word, where the kit's model ORs it into the old one.
  // Read data changes after the rising edge with ce_in at 1 and holds until the next access.
  // A write also drives the written word on rd_out (write-through); the design never uses
  // read data after a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
