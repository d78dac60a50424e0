// Simulation model of the 128x64 register file with separate read and write clocks and a write mask.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE
  // A mask bit of 1 writes its data bit, the others keep their value.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // READ
  // Read data changes after the rising edge of rclk that takes the address and holds until the next read.
  // A read of the word written on the same edge returns the old word here, and the macro does not define
  // it, so the design never reads a slot in the cycle it is written.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
