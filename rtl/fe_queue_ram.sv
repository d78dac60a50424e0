// Descriptor queues in one 128x64 register file, eight slots per port.
module fe_queue_ram
  import mcf_pkg::*;
#(
  parameter int DESC_BITS = MLID_BITS + SL_BITS + LENGTH_BITS + HANDLE_BITS,
  parameter int ADDRESS_BITS = PORT_BITS + SLOT_BITS
)
(
  input  logic                    clk,
  input  logic                    rst_n,

  // WRITE
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DESC_BITS-1:0]    write_data,

  // READ
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [DESC_BITS-1:0]    read_data
);

  logic [WORD_BITS-DESC_BITS-1:0] unused_read;

  // MACRO
  // Every write stores a whole descriptor, so the mask is tied high and the spare bits are written as zeros.
  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({{(WORD_BITS-DESC_BITS){1'b0}}, write_data}),
    .wmask_in  ({WORD_BITS{1'b1}}),
    .rdata_out ({unused_read, read_data})
  );

  // ASSERTIONS
  no_read_during_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && write_address == read_address)
  );

endmodule
