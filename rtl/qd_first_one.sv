// Lowest set bit of a request vector, found with a parallel prefix.
module qd_first_one
  import mcf_pkg::*;
#(
  parameter int WIDTH = ENTRIES
)
(
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [LEVELS:0][WIDTH-1:0] prefix;

  // PREFIX OR
  // Sklansky network: at level l every bit in the upper half of a 2^(l+1) block
  // takes the last bit of the lower half, so the depth is log2 of the width.
  assign prefix[0] = request;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        assign prefix[l+1][i] = prefix[l][i] | prefix[l][((i >> l) << l) - 1];
      end else begin : g_pass
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  // FIRST BIT
  assign first[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_first
    assign first[i] = request[i] & ~prefix[LEVELS][i-1];
  end

  assign any = prefix[LEVELS][WIDTH-1];

endmodule
