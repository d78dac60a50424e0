// Two-flop reset synchronizer with asynchronous assertion and synchronous release.
module mcf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic meta_rst_n;

  // These are the only asynchronous-reset flops of the design and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_rst_n <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta_rst_n <= 1'b1;
      sync_rst_n <= meta_rst_n;
    end
  end

endmodule
