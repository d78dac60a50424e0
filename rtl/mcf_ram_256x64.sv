// Wrapper of the 256-word, 64-bit single-port table SRAM.
module mcf_ram_256x64
  import mcf_pkg::*;
(
  input  logic                       clk,
  input  logic                       enable,
  input  logic                       write,
  input  logic [TABLE_ADDR_BITS-1:0] addr,
  input  logic [WORD_BITS-1:0]       wdata,
  output logic [WORD_BITS-1:0]       rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
