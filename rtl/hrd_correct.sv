// ============================================================================
// hrd_correct.sv : block offset, residual add and clamp
// ============================================================================

module hrd_correct (
  input  logic               core_clk,
  input  logic               stall_east_q,

  // token in E1, entering E2
  input  logic               advance_e2,
  input  logic [2:0][9:0]    block_base_q,
  input  logic [71:0]        resid_data,

  // token in E2
  input  logic               e2_valid_q,
  input  logic               e2_odd_q,
  input  logic [2:0][12:0]   upsampled_even_q,
  input  logic [2:0][12:0]   upsampled_odd_q,

  output logic               beat_push,
  output logic [119:0]       beat_data
);

  // ==========================================================================
  // E2: residual staging
  // ==========================================================================

  // Each residual is staged with its block's lower sample already added,
  // which takes one adder off the E3 path.
  logic [2:0][12:0] base_resid_even_q;
  logic [2:0][12:0] base_resid_odd_q;

  always_ff @(posedge core_clk) begin
    if (!stall_east_q && advance_e2) begin
      for (int slot = 0; slot < 3; slot++) begin
        base_resid_even_q[slot] <= {3'b000, block_base_q[slot]}
                                 + {resid_data[12*slot + 11], resid_data[12*slot +: 12]};
        base_resid_odd_q[slot]  <= {3'b000, block_base_q[slot]}
                                 + {resid_data[36 + 12*slot + 11], resid_data[36 + 12*slot +: 12]};
      end
    end
  end

  // ==========================================================================
  // E3: 2x2 blocks
  // ==========================================================================

  // O = clamp(U + B + E - ((S + 2) >> 2)), with S the sum of the block's
  // four filter results. Index 0 is the left column, and even before odd.
  function automatic logic [1:0][1:0][9:0] correct_block(
    input logic [1:0][12:0] upsampled_even,
    input logic [1:0][12:0] upsampled_odd,
    input logic [1:0][12:0] base_resid_even,
    input logic [1:0][12:0] base_resid_odd
  );
    logic signed [14:0] block_sum;
    logic signed [12:0] mean;
    logic signed [14:0] value;
    logic        [1:0]  unused_quarter;
    block_sum = 15'(signed'(upsampled_even[0])) + 15'(signed'(upsampled_even[1]))
              + 15'(signed'(upsampled_odd[0]))  + 15'(signed'(upsampled_odd[1])) + 15'sd2;
    {mean, unused_quarter} = block_sum;
    for (int column = 0; column < 2; column++) begin
      for (int row = 0; row < 2; row++) begin
        if (row == 0) begin
          value = 15'(signed'(upsampled_even[column])) + 15'(signed'(base_resid_even[column]));
        end else begin
          value = 15'(signed'(upsampled_odd[column])) + 15'(signed'(base_resid_odd[column]));
        end
        value = value - 15'(mean);
        if (value < 0) begin
          correct_block[row][column] = '0;
        end else if (value > 15'sd1023) begin
          correct_block[row][column] = 10'd1023;
        end else begin
          correct_block[row][column] = value[9:0];
        end
      end
    end
  endfunction

  // An even half-beat holds one whole block and the left column of a block
  // that the odd half-beat completes. The left unit takes the whole block on
  // an even half-beat and the straddling block on an odd one.
  logic [1:0][12:0]    kept_upsampled_q;
  logic [1:0][12:0]    kept_base_resid_q;
  logic [1:0][1:0][9:0] held_block_q;

  logic [1:0][1:0][9:0] left_block;
  logic [1:0][1:0][9:0] right_block;

  always_comb begin
    if (e2_odd_q) begin
      left_block = correct_block({upsampled_even_q[0], kept_upsampled_q[0]},
                                 {upsampled_odd_q[0],  kept_upsampled_q[1]},
                                 {base_resid_even_q[0], kept_base_resid_q[0]},
                                 {base_resid_odd_q[0],  kept_base_resid_q[1]});
    end else begin
      left_block = correct_block(upsampled_even_q[1:0], upsampled_odd_q[1:0],
                                 base_resid_even_q[1:0], base_resid_odd_q[1:0]);
    end
    right_block = correct_block(upsampled_even_q[2:1], upsampled_odd_q[2:1],
                                base_resid_even_q[2:1], base_resid_odd_q[2:1]);
  end

  always_ff @(posedge core_clk) begin
    if (!stall_east_q && e2_valid_q && !e2_odd_q) begin
      held_block_q      <= left_block;
      kept_upsampled_q  <= {upsampled_odd_q[2], upsampled_even_q[2]};
      kept_base_resid_q <= {base_resid_odd_q[2], base_resid_even_q[2]};
    end
  end

  // Samples 0 to 5 are the even row, columns 0 to 5 of the beat
  assign beat_push = e2_valid_q & e2_odd_q;
  assign beat_data = {right_block[1], left_block[1], held_block_q[1],
                      right_block[0], left_block[0], held_block_q[0]};

endmodule
