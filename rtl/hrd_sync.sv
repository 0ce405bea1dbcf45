// ============================================================================
// hrd_sync.sv : two-stage synchronizer
// ============================================================================

// The input must come straight from a register of the other clock domain.
// Neither stage has a reset, so a reset of the destination domain never
// clears a level that the source still holds.
module hrd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= data_in;
    stage_q[1] <= stage_q[0];
  end

  assign data_out = stage_q[1];

endmodule
