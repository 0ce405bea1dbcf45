// ============================================================================
// fakeram_256x128.sv : behavioural model of the fakeram_256x128 macro
// ============================================================================

// Writes overwrite the word, and a read returns the old word. An edge with
// ce_in low leaves the read data unknown, as the kit's model does.
//
// The design never reads a word that it has not written since power-up, so
// such a read fails the run. Accesses in the first 10 ns are not checked,
// because flip-flops that start at random values drive the macro pins until
// the core reset has passed its three registers.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic         written [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      written[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in]  <= wd_in;
        written[addr_in] <= 1'b1;
      end else if ($time > 10) begin
        assert (written[addr_in])
          else $error("%m: word %0d read before it was written", addr_in);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
