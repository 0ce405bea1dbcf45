// ============================================================================
// fakeram_256x128.sv : behavioural model of the fakeram_256x128 macro
// ============================================================================

// Writes overwrite the word, and a read returns the old word. An edge with
// ce_in low leaves the read data unknown, as the kit's model does.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
