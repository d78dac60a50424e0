// Queue depths, slice backlog and the priority class of every queue.
module fe_grade
  import mcf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // QUEUE EVENTS
  input  logic                             write_enable,
  input  logic [PORT_BITS-1:0]             write_port,
  input  logic                             read_enable,
  input  logic [PORTS-1:0]                 read_grant,

  // CONFIGURATION
  input  logic [DEPTH_BITS-1:0]            cfg_depth_threshold,
  input  logic [SHARE_BITS-1:0]            cfg_share_high,
  input  logic [SHARE_BITS-1:0]            cfg_share_low,

  // QUEUE STATE
  output logic [PORTS-1:0]                 queue_full,
  output logic [PORTS-1:0]                 queue_ready,
  output logic [PORTS-1:0][CLASS_BITS-1:0] queue_class
);

  localparam int PRODUCT_BITS = SHARE_BITS + BACKLOG_BITS;

  logic [DEPTH_BITS-1:0]                threshold_q;
  logic [SHARE_BITS-1:0]                share_high_q;
  logic [SHARE_BITS-1:0]                share_low_q;
  logic [PORTS-1:0][DEPTH_BITS-1:0]     depth_q;
  logic [BACKLOG_BITS-1:0]              backlog_q;     // sum of all depths
  logic [PORTS-1:0]                     write_hit;
  logic [PRODUCT_BITS-1:0]              high_product;
  logic [PRODUCT_BITS-1:0]              low_product;
  logic [PORTS-1:0][PRODUCT_BITS-1:0]   scaled_depth;  // 256 * depth
  logic [PORTS-1:0][CLASS_BITS-1:0]     class_next;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    threshold_q <= cfg_depth_threshold;
    share_high_q <= cfg_share_high;
    share_low_q <= cfg_share_low;
  end

  // DEPTHS
  // A write counts on the edge that stores it and a read on the edge that selects it, so a slot is read
  // no earlier than the edge after its write.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_hit[p] = write_enable & (write_port == PORT_BITS'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_q <= '0;
      backlog_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        depth_q[p] <= depth_q[p] + DEPTH_BITS'(write_hit[p]) - DEPTH_BITS'(read_grant[p]);
      end
      backlog_q <= backlog_q + BACKLOG_BITS'(write_enable) - BACKLOG_BITS'(read_enable);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      queue_full[p] = depth_q[p] == DEPTH_BITS'(QUEUE_SLOTS);
      queue_ready[p] = depth_q[p] != '0;
    end
  end

  // CLASSES
  // Both shares are multiplied once by the backlog and every queue compares against the two products.
  // The class register holds the grade of the depths in the previous cycle.
  always_comb begin
    high_product = PRODUCT_BITS'(share_high_q) * PRODUCT_BITS'(backlog_q);
    low_product = PRODUCT_BITS'(share_low_q) * PRODUCT_BITS'(backlog_q);
    for (int p = 0; p < PORTS; p++) begin
      scaled_depth[p] = PRODUCT_BITS'({depth_q[p], SHARE_BITS'(0)});
      if (depth_q[p] >= threshold_q) begin
        class_next[p] = CLASS_BITS'(3);
      end else if (scaled_depth[p] >= high_product) begin
        class_next[p] = CLASS_BITS'(2);
      end else if (scaled_depth[p] >= low_product) begin
        class_next[p] = CLASS_BITS'(1);
      end else begin
        class_next[p] = CLASS_BITS'(0);
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_class <= class_next;
  end

  // ASSERTIONS
  function automatic logic [BACKLOG_BITS-1:0] depth_sum(input logic [PORTS-1:0][DEPTH_BITS-1:0] depth);
    depth_sum = '0;
    for (int p = 0; p < PORTS; p++) begin
      depth_sum = depth_sum + BACKLOG_BITS'(depth[p]);
    end
  endfunction

  no_write_to_full_queue: assert property (
    @(posedge clk) disable iff (!rst_n)
    (write_hit & queue_full) == '0
  );

  no_read_of_empty_queue: assert property (
    @(posedge clk) disable iff (!rst_n)
    (read_grant & ~queue_ready) == '0
  );

  read_enable_matches_grant: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_enable == (|read_grant)
  );

  backlog_is_sum: assert property (
    @(posedge clk) disable iff (!rst_n)
    backlog_q == depth_sum(depth_q)
  );

endmodule
