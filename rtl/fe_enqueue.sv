// Moves one full skid stage a cycle into its queue in the register file.
module fe_enqueue
  import mcf_pkg::*;
#(
  parameter int DESC_BITS = MLID_BITS + SL_BITS + LENGTH_BITS + HANDLE_BITS,
  parameter int ADDRESS_BITS = PORT_BITS + SLOT_BITS
)
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // SKID STAGES
  input  logic [PORTS-1:0]                stage_full,
  input  logic [PORTS-1:0][DESC_BITS-1:0] stage_desc,
  output logic [PORTS-1:0]                stage_drain,

  // QUEUES
  input  logic [PORTS-1:0]                queue_full,
  output logic                            write_enable,
  output logic [ADDRESS_BITS-1:0]         write_address,
  output logic [DESC_BITS-1:0]            write_data
);

  logic [PORT_BITS-1:0]             pointer_q;
  logic [PORTS-1:0][SLOT_BITS-1:0]  tail_q;
  logic [PORTS-1:0]                 request;
  logic [PORTS-1:0]                 preferred;
  logic [PORTS-1:0]                 candidates;
  logic [PORTS-1:0]                 grant;
  logic                             any_request;
  logic [PORT_BITS-1:0]             grant_port;
  logic [SLOT_BITS-1:0]             grant_tail;
  logic [DESC_BITS-1:0]             grant_desc;
  logic                             write_clk;

  // ROUND ROBIN
  // A full queue takes no write even when a read frees a slot in the same cycle. The write lands one edge
  // after the grant, and a link refills its skid stage two edges after a drain at the earliest, so a queue
  // never has two writes in flight and its registered depth alone tells whether it is full.
  always_comb begin
    request = stage_full & ~queue_full;
    any_request = |request;
    for (int p = 0; p < PORTS; p++) begin
      preferred[p] = request[p] & (PORT_BITS'(p) >= pointer_q);
    end
    candidates = (|preferred) ? preferred : request;
    grant = candidates & (~candidates + PORTS'(1));
  end

  assign stage_drain = grant;

  // GRANT MUX
  always_comb begin
    grant_port = '0;
    grant_tail = '0;
    grant_desc = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_port = grant_port | ({PORT_BITS{grant[p]}} & PORT_BITS'(p));
      grant_tail = grant_tail | ({SLOT_BITS{grant[p]}} & tail_q[p]);
      grant_desc = grant_desc | ({DESC_BITS{grant[p]}} & stage_desc[p]);
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      tail_q <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= any_request;
      if (any_request) begin
        pointer_q <= grant_port + PORT_BITS'(1);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          tail_q[p] <= tail_q[p] + SLOT_BITS'(1);
        end
      end
    end
  end

  // WRITE REGISTER
  mcf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (any_request),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {grant_port, grant_tail};
    write_data <= grant_desc;
  end

  // ASSERTIONS
  one_write_a_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    (grant & (grant - PORTS'(1))) == '0
  );

  drain_only_full_stage: assert property (
    @(posedge clk) disable iff (!rst_n)
    (grant & ~stage_full) == '0
  );

endmodule
