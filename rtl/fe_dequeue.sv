// Selects a queue by class and round robin, reads its head and sends the allocation.
module fe_dequeue
  import mcf_pkg::*;
#(
  parameter int DESC_BITS = MLID_BITS + SL_BITS + LENGTH_BITS + HANDLE_BITS,
  parameter int ADDRESS_BITS = PORT_BITS + SLOT_BITS
)
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // QUEUE STATE
  input  logic [PORTS-1:0]                 queue_ready,
  input  logic [PORTS-1:0][CLASS_BITS-1:0] queue_class,
  output logic                             allocate,
  output logic [PORTS-1:0]                 read_grant,

  // ENTRIES
  input  logic                             entry_available,
  input  logic [ENTRY_BITS-1:0]            entry_number,
  input  logic                             entry_phase,

  // REGISTER FILE READ
  output logic                             read_enable,
  output logic [ADDRESS_BITS-1:0]          read_address,
  input  logic [DESC_BITS-1:0]             read_data,

  // HOLD
  input  logic                             cfg_hold,
  output logic                             cfg_hold_ack,

  // ALLOCATION
  output logic                             alloc_valid,
  output logic [ENTRY_BITS-1:0]            alloc_entry,
  output logic                             alloc_phase,
  output logic [MLID_BITS-1:0]             alloc_mlid,
  output logic [SL_BITS-1:0]               alloc_sl,
  output logic [PORT_BITS-1:0]             alloc_port,
  output logic [CLASS_BITS-1:0]            alloc_class,
  output logic [HANDLE_BITS-1:0]           alloc_handle,
  output logic [LENGTH_BITS-1:0]           alloc_length
);

  localparam int LEVEL_BITS = CLASS_BITS + 1;
  localparam int LEVELS = 2 ** LEVEL_BITS;

  logic                             hold_q;
  logic                             stop;
  logic [PORT_BITS-1:0]             pointer_q;
  logic [PORTS-1:0][SLOT_BITS-1:0]  head_q;
  logic [PORTS-1:0][LEVEL_BITS-1:0] level;
  logic [LEVELS-1:0][PORTS-1:0]     level_request;
  logic [PORTS-1:0]                 request;
  logic [CLASS_BITS-1:0]            top_class;
  logic [PORTS-1:0]                 first;
  logic [PORT_BITS-1:0]             selected_port;
  logic [SLOT_BITS-1:0]             selected_head;
  logic                             data_valid_q;
  logic [ENTRY_BITS-1:0]            data_entry_q;
  logic                             data_phase_q;
  logic [PORT_BITS-1:0]             data_port_q;
  logic [CLASS_BITS-1:0]            data_class_q;
  logic                             alloc_clk;

  // SELECTION
  // Each queue gets a level of its class and one bit for lying at or after the pointer. The highest
  // level present wins and the lowest port within it, which is the class order and then round robin.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      level[p] = {queue_class[p], PORT_BITS'(p) >= pointer_q};
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int p = 0; p < PORTS; p++) begin
        level_request[l][p] = queue_ready[p] & (level[p] == LEVEL_BITS'(l));
      end
    end
  end

  always_comb begin
    request = '0;
    top_class = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (|level_request[l]) begin
        request = level_request[l];
        top_class = CLASS_BITS'(l >> 1);
      end
    end
    first = request & (~request + PORTS'(1));
  end

  assign stop = hold_q | cfg_hold_ack;
  assign allocate = entry_available & ~stop & (|queue_ready);
  assign read_grant = {PORTS{allocate}} & first;

  always_comb begin
    selected_port = '0;
    selected_head = '0;
    for (int p = 0; p < PORTS; p++) begin
      selected_port = selected_port | ({PORT_BITS{first[p]}} & PORT_BITS'(p));
      selected_head = selected_head | ({SLOT_BITS{first[p]}} & head_q[p]);
    end
  end

  // CONTROL
  // The acknowledge also stops selection, so a selection resumes only after the acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      cfg_hold_ack <= 1'b0;
      pointer_q <= '0;
      head_q <= '0;
      data_valid_q <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      hold_q <= cfg_hold;
      cfg_hold_ack <= hold_q & ~data_valid_q & ~alloc_valid;
      data_valid_q <= allocate;
      alloc_valid <= data_valid_q;
      if (allocate) begin
        pointer_q <= selected_port + PORT_BITS'(1);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (read_grant[p]) begin
          head_q[p] <= head_q[p] + SLOT_BITS'(1);
        end
      end
    end
  end

  // HEAD READ
  // The selection drives the register file directly, which reads the head on the selection edge. The
  // slot was written at least one edge earlier, because a write counts in the depth only once stored.
  assign read_enable = allocate;
  assign read_address = {selected_port, selected_head};

  always_ff @(posedge clk) begin
    data_entry_q <= entry_number;
    data_phase_q <= entry_phase;
    data_port_q <= selected_port;
    data_class_q <= top_class;
  end

  // ALLOCATION REGISTERS
  // The read data is registered here with no logic in front, because the read takes a good part of the cycle.
  mcf_clock_gate u_alloc_gate (
    .clk       (clk),
    .enable    (data_valid_q),
    .scan_en   (scan_en),
    .gated_clk (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_entry <= data_entry_q;
    alloc_phase <= data_phase_q;
    alloc_port <= data_port_q;
    alloc_class <= data_class_q;
    {alloc_mlid, alloc_sl, alloc_length, alloc_handle} <= read_data;
  end

  // ASSERTIONS
  one_allocation_a_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    (read_grant & (read_grant - PORTS'(1))) == '0
  );

  no_allocation_while_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    allocate |-> !hold_q && !cfg_hold_ack
  );

  acknowledge_with_empty_pipeline: assert property (
    @(posedge clk) disable iff (!rst_n)
    cfg_hold_ack |-> !allocate && !data_valid_q && !alloc_valid
  );

endmodule
