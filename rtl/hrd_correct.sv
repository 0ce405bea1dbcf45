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

  for (genvar slot = 0; slot < 3; slot++) begin : g_stage
    logic [11:0] resid_even;
    logic [11:0] resid_odd;

    assign resid_even = resid_data[12*slot +: 12];
    assign resid_odd  = resid_data[36 + 12*slot +: 12];

    always_ff @(posedge core_clk) begin
      if (!stall_east_q && advance_e2) begin
        base_resid_even_q[slot] <= {3'b000, block_base_q[slot]} + {resid_even[11], resid_even};
        base_resid_odd_q[slot]  <= {3'b000, block_base_q[slot]} + {resid_odd[11], resid_odd};
      end
    end
  end

  // ==========================================================================
  // E3: 2x2 blocks
  // ==========================================================================

  // O = clamp(U + B + E - ((S + 2) >> 2)), with S the sum of the block's
  // four filter results. Index 0 is the left column, and even before odd.
  function automatic logic [12:0] block_mean(
    input logic [1:0][12:0] upsampled_even,
    input logic [1:0][12:0] upsampled_odd
  );
    logic signed [14:0] block_sum;
    logic        [1:0]  unused_quarter;
    block_sum = 15'(signed'(upsampled_even[0])) + 15'(signed'(upsampled_even[1]))
              + 15'(signed'(upsampled_odd[0]))  + 15'(signed'(upsampled_odd[1])) + 15'sd2;
    {block_mean, unused_quarter} = block_sum;
  endfunction

  function automatic logic [9:0] corrected_sample(
    input logic [12:0] upsampled,
    input logic [12:0] base_resid,
    input logic [12:0] mean
  );
    logic signed [14:0] value;
    value = 15'(signed'(upsampled)) + 15'(signed'(base_resid)) - 15'(signed'(mean));
    if (value < 0) begin
      corrected_sample = '0;
    end else if (value > 15'sd1023) begin
      corrected_sample = 10'd1023;
    end else begin
      corrected_sample = value[9:0];
    end
  endfunction

  function automatic logic [1:0][1:0][9:0] correct_block(
    input logic [1:0][12:0] upsampled_even,
    input logic [1:0][12:0] upsampled_odd,
    input logic [1:0][12:0] base_resid_even,
    input logic [1:0][12:0] base_resid_odd
  );
    logic [12:0] mean;
    mean = block_mean(upsampled_even, upsampled_odd);
    correct_block = {corrected_sample(upsampled_odd[1],  base_resid_odd[1],  mean),
                     corrected_sample(upsampled_odd[0],  base_resid_odd[0],  mean),
                     corrected_sample(upsampled_even[1], base_resid_even[1], mean),
                     corrected_sample(upsampled_even[0], base_resid_even[0], mean)};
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
