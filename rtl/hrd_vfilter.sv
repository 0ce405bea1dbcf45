// ============================================================================
// hrd_vfilter.sv : vertical pass, two lower columns per cycle
// ============================================================================

module hrd_vfilter (
  input  logic                 core_clk,
  input  logic                 stall_east_q,

  input  logic [63:0]          config_taps,
  input  logic [3:0][119:0]    window_words,
  input  logic [119:0]         sample_beat_q,

  // token entering P
  input  logic                 advance_p,
  input  logic [5:0]           next_pair,
  input  logic [3:0]           next_rotation,

  // token in P, entering E1
  input  logic                 advance_e1,
  input  logic [5:0]           p_pair,
  input  logic                 p_shift,
  input  logic                 p_edge_left,
  input  logic                 p_edge_right,

  // column history, newest pair last
  output logic [1:0][12:0]     newest_even,
  output logic [1:0][12:0]     newest_odd,
  output logic [1:0][9:0]      newest_base,
  output logic [1:0][12:0]     middle_even,
  output logic [1:0][12:0]     middle_odd,
  output logic [9:0]           middle_base_high,
  output logic [12:0]          oldest_even_high,
  output logic [12:0]          oldest_odd_high
);

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  localparam int SUM_BITS = 21;
  localparam int MAX_ROWS = 18;

  // Each product is four Booth rows with the sign-extension constant folded
  // out. Row i carries the negate bit of digit i-1 in its free low bits, so
  // only the top digit's negate bit is left for the per-phase constant.
  localparam logic [SUM_BITS-1:0] PRODUCT_BIAS = SUM_BITS'(85 << 11);

  // Rounding term, less the bias of four products in phase 0 and five in
  // phase 1 (the newest row's product is added at E1)
  localparam logic [1:0][SUM_BITS-1:0] PHASE_BASE = {
    SUM_BITS'(32) - SUM_BITS'(5) * PRODUCT_BIAS,
    SUM_BITS'(32) - SUM_BITS'(4) * PRODUCT_BIAS
  };

  function automatic logic [2:0] negative_taps(input logic [63:0] taps, input int phase);
    negative_taps = '0;
    for (int k = 0; k < 4; k++) begin
      negative_taps += {2'b00, taps[8*(4*phase + k) + 7]};
    end
  endfunction

  function automatic logic [11:0] booth_digits(input logic [7:0] tap);
    logic [8:0] bits;
    bits = {tap, 1'b0};
    for (int i = 0; i < 4; i++) begin
      booth_digits[3*i]     = bits[2*i+1] ^ bits[2*i];
      booth_digits[3*i + 1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i])
                            | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      booth_digits[3*i + 2] = bits[2*i+2];
    end
  endfunction

  function automatic logic [3:0][SUM_BITS-1:0] product_rows(
    input logic [9:0]  sample,
    input logic [11:0] digits
  );
    logic [10:0] magnitude;
    logic        negate;
    for (int i = 0; i < 4; i++) begin
      negate    = digits[3*i + 2];
      magnitude = ({11{digits[3*i]}} & {1'b0, sample})
                | ({11{digits[3*i + 1]}} & {sample, 1'b0});
      product_rows[i] = SUM_BITS'({~negate, magnitude ^ {11{negate}}}) << (2*i);
      if (i > 0) begin
        product_rows[i][2*i - 2] = digits[3*i - 1];
      end
    end
  endfunction

  // Three-to-two compression in queue order, which builds a balanced tree
  function automatic logic [1:0][SUM_BITS-1:0] compress(
    input logic [MAX_ROWS-1:0][SUM_BITS-1:0] rows,
    input int                                count
  );
    logic [SUM_BITS-1:0] queue [3*MAX_ROWS];
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] c;
    for (int i = 0; i < 3*MAX_ROWS; i++) begin
      queue[i] = '0;
    end
    for (int i = 0; i < MAX_ROWS; i++) begin
      queue[i] = rows[i];
    end
    for (int step = 0; step < MAX_ROWS - 2; step++) begin
      if (step < count - 2) begin
        a = queue[3*step];
        b = queue[3*step + 1];
        c = queue[3*step + 2];
        queue[count + 2*step]     = a ^ b ^ c;
        queue[count + 2*step + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
    end
    compress = {queue[3*count - 5], queue[3*count - 6]};
  endfunction

  function automatic logic [12:0] round_saturate(input logic [SUM_BITS-7:0] shifted);
    if (!shifted[14] && shifted[13:12] != 2'b00) begin
      round_saturate = 13'h0FFF;
    end else if (shifted[14] && shifted[13:12] != 2'b11) begin
      round_saturate = 13'h1000;
    end else begin
      round_saturate = shifted[12:0];
    end
  endfunction

  // ==========================================================================
  // Kernel digits
  // ==========================================================================

  // The taps change only at a commit, so their Booth digits and the phase
  // constants are registered here and reach the multipliers straight from
  // flip-flops.
  logic [1:0][3:0][11:0]     tap_digits_q;
  logic [1:0][SUM_BITS-1:0]  phase_constant_q;

  always_ff @(posedge core_clk) begin
    if (!stall_east_q) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int k = 0; k < 4; k++) begin
          tap_digits_q[phase][k] <= booth_digits(config_taps[8*(4*phase + k) +: 8]);
        end
      end
      for (int phase = 0; phase < 2; phase++) begin
        phase_constant_q[phase] <= PHASE_BASE[phase]
                                 + SUM_BITS'({negative_taps(config_taps, phase), 6'b0});
      end
    end
  end

  // ==========================================================================
  // P: older rows summed a cycle ahead
  // ==========================================================================

  // Buffer i holds row r - 2 + s with s = (i - rotation) mod 4. Phase 0 reads
  // rows r - 2 to r + 1, phase 1 rows r - 1 to r + 1 here and r + 2 at E1.
  logic [3:0][1:0][9:0]      window_pair;
  logic [1:0][3:0][11:0]     buffer_digits;
  logic [1:0][9:0]           base_pair;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_pair[i] = '0;
      for (int p = 0; p < 6; p++) begin
        window_pair[i] |= {20{next_pair[p]}} & window_words[i][20*p +: 20];
      end
    end

    buffer_digits = '0;
    base_pair     = '0;
    for (int i = 0; i < 4; i++) begin
      for (int rotation = 0; rotation < 4; rotation++) begin
        if (next_rotation[rotation]) begin
          buffer_digits[0][i] = tap_digits_q[0][(i - rotation) & 3];
          if (((i - rotation) & 3) != 0) begin
            buffer_digits[1][i] = tap_digits_q[1][((i - rotation) & 3) - 1];
          end
          if (((i - rotation) & 3) == 2) begin
            base_pair = window_pair[i];
          end
        end
      end
    end
  end

  logic [1:0][1:0][SUM_BITS-1:0] older_sum;
  logic [1:0][1:0][SUM_BITS-1:0] older_carry;

  always_comb begin
    logic [MAX_ROWS-1:0][SUM_BITS-1:0] rows;
    logic [1:0][SUM_BITS-1:0]          reduced;
    for (int column = 0; column < 2; column++) begin
      for (int phase = 0; phase < 2; phase++) begin
        rows = '0;
        for (int i = 0; i < 4; i++) begin
          rows[4*i +: 4] = product_rows(window_pair[i][column], buffer_digits[phase][i]);
        end
        rows[16] = phase_constant_q[phase];
        reduced  = compress(rows, 17);
        older_sum[column][phase]   = reduced[0];
        older_carry[column][phase] = reduced[1];
      end
    end
  end

  logic [1:0][1:0][SUM_BITS-1:0] older_sum_q;
  logic [1:0][1:0][SUM_BITS-1:0] older_carry_q;
  logic [1:0][9:0]               base_pair_q;

  always_ff @(posedge core_clk) begin
    if (!stall_east_q && advance_p && next_pair != '0) begin
      older_sum_q   <= older_sum;
      older_carry_q <= older_carry;
      base_pair_q   <= base_pair;
    end
  end

  // ==========================================================================
  // E1: newest row, round and saturate
  // ==========================================================================

  logic [1:0][9:0]  newest_pair;
  logic [1:0][12:0] next_even;
  logic [1:0][12:0] next_odd;

  always_comb begin
    logic [MAX_ROWS-1:0][SUM_BITS-1:0] rows;
    logic [1:0][SUM_BITS-1:0]          reduced;
    logic [SUM_BITS-7:0]               rounded;
    logic [5:0]                        unused_fraction;

    newest_pair = '0;
    for (int p = 0; p < 6; p++) begin
      newest_pair |= {20{p_pair[p]}} & sample_beat_q[20*p +: 20];
    end

    for (int column = 0; column < 2; column++) begin
      {rounded, unused_fraction} = older_sum_q[column][0] + older_carry_q[column][0];
      next_even[column]          = round_saturate(rounded);

      rows        = '0;
      rows[3:0]   = product_rows(newest_pair[column], tap_digits_q[1][3]);
      rows[4]     = older_sum_q[column][1];
      rows[5]     = older_carry_q[column][1];
      reduced     = compress(rows, 6);
      {rounded, unused_fraction} = reduced[0] + reduced[1];
      next_odd[column]           = round_saturate(rounded);
    end
  end

  // ==========================================================================
  // Column history
  // ==========================================================================

  // The first pair of a row also fills the pair to its left with column 0,
  // and the last token of a row repeats column W - 1, so the horizontal
  // pass sees replicated edges without a column clamp.
  always_ff @(posedge core_clk) begin
    if (!stall_east_q && advance_e1 && p_shift) begin
      oldest_even_high <= middle_even[1];
      oldest_odd_high  <= middle_odd[1];

      if (p_edge_left) begin
        middle_even      <= {2{next_even[0]}};
        middle_odd       <= {2{next_odd[0]}};
        middle_base_high <= base_pair_q[0];
      end else begin
        middle_even      <= newest_even;
        middle_odd       <= newest_odd;
        middle_base_high <= newest_base[1];
      end

      if (p_edge_right) begin
        newest_even <= {2{newest_even[1]}};
        newest_odd  <= {2{newest_odd[1]}};
        newest_base <= {2{newest_base[1]}};
      end else begin
        newest_even <= next_even;
        newest_odd  <= next_odd;
        newest_base <= base_pair_q;
      end
    end
  end

endmodule
