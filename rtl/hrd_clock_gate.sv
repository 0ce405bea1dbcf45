// ============================================================================
// hrd_clock_gate.sv : integrated clock gate with scan enable
// ============================================================================

// Synthesis replaces this module by the kit's ICG cell.
module hrd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
