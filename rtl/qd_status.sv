// Status registers of the quadrant: per entry done, held and the phase they describe.
module qd_status
  import mcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,          // registered partition reset

  input  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0] pending,
  input  logic [ENTRIES-1:0][QUAD_OUTPUTS-1:0] accepted,
  input  logic [ENTRIES-1:0]                   phase,

  output logic [ENTRIES-1:0]                   stat_done,
  output logic [ENTRIES-1:0]                   stat_held,
  output logic [ENTRIES-1:0]                   stat_phase
);

  // STATUS REGISTERS
  // Phase and pending bits are written on the same lookup edge, so a status with the new
  // phase never shows the done flag of the previous allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_done <= '1;
      stat_held <= '0;
      stat_phase <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        stat_done[e] <= ~|pending[e];
        stat_held[e] <= |accepted[e];
      end
      stat_phase <= phase;
    end
  end

endmodule
