// Registered skid stage of one descriptor link.
module fe_ingress
  import mcf_pkg::*;
#(
  parameter int DESC_BITS = MLID_BITS + SL_BITS + LENGTH_BITS + HANDLE_BITS
)
(
  input  logic                 clk,
  input  logic                 rst_n,        // registered partition reset
  input  logic                 scan_en,
  input  logic                 enable,

  // LINK
  input  logic                 link_valid,
  output logic                 link_ready,
  input  logic [DESC_BITS-1:0] link_desc,

  // STAGE
  output logic                 full,
  output logic [DESC_BITS-1:0] desc,
  input  logic                 drain
);

  logic ready_q;
  logic take;
  logic full_next;
  logic load_clk;

  // HANDSHAKE
  // The ready flop is gated by the registered reset, so no transfer completes on the edge where the reset first acts.
  assign link_ready = ready_q & rst_n;
  assign take = link_valid & link_ready;
  assign full_next = full ? ~drain : take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      full <= full_next;
      ready_q <= enable & ~full_next;
    end
  end

  // DATA
  mcf_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    desc <= link_desc;
  end

endmodule
