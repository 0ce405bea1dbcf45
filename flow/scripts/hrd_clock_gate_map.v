// ============================================================================
// hrd_clock_gate_map.v : maps hrd_clock_gate to the kit's ICG cell
// ============================================================================

// The cell takes the name of the instance that it replaces (u_clock_gate).
module hrd_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
