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
  input  logic [2:0][12:0]   complement_even_q,
  input  logic [2:0][12:0]   complement_odd_q,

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
  // four filter results. Four times the unclamped value is
  // 4U + 4(B + E) - S - 2 + r, where r = (S + 2) mod 4 comes from the low
  // two bits alone. Each sample is then one carry-save tree of six rows and
  // a single adder, with no adder for the mean. Index 0 is the left column,
  // and even before odd.
  localparam int WIDE = 17;

  function automatic logic [WIDE-1:0] extend(input logic [12:0] value);
    extend = {{(WIDE-13){value[12]}}, value};
  endfunction

  function automatic logic [1:0] mean_remainder(input logic [3:0][12:0] block);
    mean_remainder = 2'd2;
    for (int i = 0; i < 4; i++) begin
      mean_remainder = mean_remainder + 2'(block[i]);
    end
  endfunction

  function automatic logic [2*WIDE-1:0] full_add(
    input logic [WIDE-1:0] a,
    input logic [WIDE-1:0] b,
    input logic [WIDE-1:0] c
  );
    full_add = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [9:0] corrected_sample(
    input logic [12:0]      upsampled,
    input logic [12:0]      base_resid,
    input logic [3:0][12:0] complement,
    input logic [1:0]       remainder
  );
    logic [5:0][WIDE-1:0] rows;
    logic [WIDE-1:0]      first_sum;
    logic [WIDE-1:0]      first_carry;
    logic [WIDE-1:0]      second_sum;
    logic [WIDE-1:0]      second_carry;
    logic [WIDE-1:0]      third_sum;
    logic [WIDE-1:0]      third_carry;
    logic [WIDE-1:0]      last_sum;
    logic [WIDE-1:0]      last_carry;
    logic [WIDE-1:0]      scaled;
    logic [WIDE-3:0]      value;
    logic [1:0]           unused_zero;

    // Each block term enters as its complement, one less than its negative,
    // so the base row carries 2 in place of -2 + 4.
    rows[0] = (extend(upsampled)  << 2) | WIDE'(remainder);
    rows[1] = (extend(base_resid) << 2) | WIDE'(2);
    for (int i = 0; i < 4; i++) begin
      rows[2 + i] = extend(complement[i]);
    end

    {first_carry, first_sum}   = full_add(rows[1], rows[2], rows[3]);
    {second_carry, second_sum} = full_add(rows[4], rows[5], rows[0]);
    {third_carry, third_sum}   = full_add(first_sum, first_carry, second_sum);
    {last_carry, last_sum}     = full_add(third_sum, third_carry, second_carry);

    scaled               = last_sum + last_carry;
    {value, unused_zero} = scaled;

    if (value[WIDE-3]) begin
      corrected_sample = '0;
    end else if (value[WIDE-4:10] != '0) begin
      corrected_sample = 10'd1023;
    end else begin
      corrected_sample = value[9:0];
    end
  endfunction

  function automatic logic [1:0][1:0][9:0] correct_block(
    input logic [1:0][12:0] upsampled_even,
    input logic [1:0][12:0] upsampled_odd,
    input logic [1:0][12:0] complement_even,
    input logic [1:0][12:0] complement_odd,
    input logic [1:0][12:0] base_resid_even,
    input logic [1:0][12:0] base_resid_odd
  );
    logic [3:0][12:0] complement;
    logic [1:0]       remainder;
    complement    = {complement_odd, complement_even};
    remainder     = mean_remainder({upsampled_odd, upsampled_even});
    correct_block = {corrected_sample(upsampled_odd[1],  base_resid_odd[1],  complement, remainder),
                     corrected_sample(upsampled_odd[0],  base_resid_odd[0],  complement, remainder),
                     corrected_sample(upsampled_even[1], base_resid_even[1], complement, remainder),
                     corrected_sample(upsampled_even[0], base_resid_even[0], complement, remainder)};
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
      left_block = correct_block({upsampled_even_q[0],  kept_upsampled_q[0]},
                                 {upsampled_odd_q[0],   kept_upsampled_q[1]},
                                 {complement_even_q[0], ~kept_upsampled_q[0]},
                                 {complement_odd_q[0],  ~kept_upsampled_q[1]},
                                 {base_resid_even_q[0], kept_base_resid_q[0]},
                                 {base_resid_odd_q[0],  kept_base_resid_q[1]});
    end else begin
      left_block = correct_block(upsampled_even_q[1:0], upsampled_odd_q[1:0],
                                 complement_even_q[1:0], complement_odd_q[1:0],
                                 base_resid_even_q[1:0], base_resid_odd_q[1:0]);
    end
    right_block = correct_block(upsampled_even_q[2:1], upsampled_odd_q[2:1],
                                complement_even_q[2:1], complement_odd_q[2:1],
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
