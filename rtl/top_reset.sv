// Reset synchronizers and the reset register stages of the slice.
module top_reset
  import mcf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 csr_clk,
  input  logic                 core_rst_n,
  input  logic                 csr_rst_n,

  // PARTITIONS
  output logic                 frontend_rst_n,
  output logic [QUADRANTS-1:0] quad_rst_n,

  // TOP CORE DOMAIN
  output logic                 combine_rst_n,
  output logic                 dispatch_rst_n,
  output logic                 regs_rst_n,

  // CSR DOMAIN
  output logic                 axi_rst_n,
  output logic                 axi_core_ready        // core domain out of reset, seen on csr_clk
);

  logic core_sync_rst_n;
  logic csr_sync_rst_n;
  logic core_stage_rst_n;

  // SYNCHRONIZERS
  mcf_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  mcf_reset_sync u_csr_sync (
    .clk        (csr_clk),
    .rst_n      (csr_rst_n),
    .sync_rst_n (csr_sync_rst_n)
  );

  // The synchronizer outputs fall asynchronously, so the flops below can sample a falling edge
  // inside their window. That only moves the reset by one edge, since the input stays low for
  // at least eight edges. The release is synchronous and timed.

  // PARTITION STAGE
  // Each partition registers rst_n once more at its input.
  always_ff @(posedge core_clk) begin
    frontend_rst_n <= core_sync_rst_n;
    quad_rst_n <= {QUADRANTS{core_sync_rst_n}};
  end

  // TOP CORE STAGES
  // Two stages, matching the partitions, so every level leaves reset on the same edge.
  always_ff @(posedge core_clk) begin
    core_stage_rst_n <= core_sync_rst_n;
  end

  always_ff @(posedge core_clk) begin
    combine_rst_n <= core_stage_rst_n;
    dispatch_rst_n <= core_stage_rst_n;
    regs_rst_n <= core_stage_rst_n;
  end

  // CSR STAGE
  always_ff @(posedge csr_clk) begin
    axi_rst_n <= csr_sync_rst_n;
  end

  // CORE RESET SEEN FROM CSR
  // csr_clk rises with every second core_clk edge from a common origin, so this plain register
  // is a timed synchronous crossing. Sampling the synchronizer output, two core edges ahead of
  // the top's own stages, drops the slave's ready before the first edge on which the core
  // logic is reset.
  always_ff @(posedge csr_clk) begin
    axi_core_ready <= core_sync_rst_n;
  end

endmodule
