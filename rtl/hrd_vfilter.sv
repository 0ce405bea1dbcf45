// ============================================================================
// hrd_vfilter.sv : vertical pass, two lower columns per cycle
// ============================================================================

module hrd_vfilter (
  input  logic                 core_clk,
  input  logic                 stall_east_q,

  input  logic [63:0]          config_taps,
  input  logic [3:0][119:0]    window_words,
  input  logic [19:0]          newest_pair_q,

  // token entering P
  input  logic                 advance_p,
  input  logic [5:0]           next_pair,
  input  logic [3:0]           next_rotation,

  // token in P, entering E1
  input  logic                 advance_e1,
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
  output logic [12:0]          oldest_odd_high,

  // copies of the newest pair for the horizontal pass's E2 products
  output logic [3:0][12:0]     newest_copy_even,
  output logic [3:0][12:0]     newest_copy_odd
);

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  localparam int SUM_BITS = 21;
  localparam int MAX_ROWS = 18;

  // Each product is four Booth rows with the sign-extension constant folded
  // out. Row i carries the negate bit of digit i-1 in its free low bits, so
  // only the top digit's negate bit is left for the per-phase constant.
  localparam logic [SUM_BITS-1:0] PRODUCT_BIAS = SUM_BITS'(85 << 11);

  // Rounding term, less the bias of four products in phase 0 and five in
  // phase 1 (the newest row's product is added at E1)
  localparam logic [SUM_BITS-1:0] EVEN_BASE = SUM_BITS'(32) - SUM_BITS'(4) * PRODUCT_BIAS;
  localparam logic [SUM_BITS-1:0] ODD_BASE  = SUM_BITS'(32) - SUM_BITS'(5) * PRODUCT_BIAS;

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

  function automatic logic [4*SUM_BITS-1:0] product_rows(
    input logic [9:0]  sample,
    input logic [11:0] digits
  );
    logic [10:0] magnitude;
    logic        negate;
    product_rows = '0;
    for (int i = 0; i < 4; i++) begin
      negate    = digits[3*i + 2];
      magnitude = ({11{digits[3*i]}} & {1'b0, sample})
                | ({11{digits[3*i + 1]}} & {sample, 1'b0});
      product_rows[SUM_BITS*i +: SUM_BITS] = SUM_BITS'({~negate, magnitude ^ {11{negate}}}) << (2*i);
      if (i > 0) begin
        product_rows[SUM_BITS*i + 2*i - 2] = digits[3*i - 1];
      end
    end
  endfunction

  // Three-to-two compression in queue order, which builds a balanced tree.
  // The result is the carry row above the sum row.
  function automatic logic [2*SUM_BITS-1:0] compress(
    input logic [MAX_ROWS*SUM_BITS-1:0] rows,
    input int                           count
  );
    logic [SUM_BITS-1:0] queue [3*MAX_ROWS];
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] c;
    for (int i = 0; i < 3*MAX_ROWS; i++) begin
      queue[i] = '0;
    end
    for (int i = 0; i < MAX_ROWS; i++) begin
      queue[i] = rows[SUM_BITS*i +: SUM_BITS];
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
  logic [11:0]               newest_digits_q;
  logic [1:0][SUM_BITS-1:0]  phase_constant_q;

  for (genvar phase = 0; phase < 2; phase++) begin : g_kernel
    for (genvar k = 0; k < 4; k++) begin : g_tap
      always_ff @(posedge core_clk) begin
        if (!stall_east_q) begin
          tap_digits_q[phase][k] <= booth_digits(config_taps[8*(4*phase + k) +: 8]);
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!stall_east_q) begin
        phase_constant_q[phase] <= (phase == 0 ? EVEN_BASE : ODD_BASE)
                                 + SUM_BITS'({negative_taps(config_taps, phase), 6'b0});
      end
    end
  end

  // The newest row's tap K[1][3] gets a second copy, so that each column's
  // E1 product has its own. It holds the complement, since synthesis merges
  // equal registers.
  always_ff @(posedge core_clk) begin
    if (!stall_east_q) begin
      newest_digits_q <= ~booth_digits(config_taps[8*7 +: 8]);
    end
  end

  // ==========================================================================
  // P: older rows summed a cycle ahead
  // ==========================================================================

  // Buffer i holds row r - 2 + s with s = (i - rotation) mod 4. Phase 0 reads
  // rows r - 2 to r + 1, phase 1 rows r - 1 to r + 1 here and r + 2 at E1.
  logic [3:0][1:0][9:0]      window_pair;
  logic [1:0][3:0][11:0]     buffer_digits;
  logic [3:0][1:0][9:0]      buffer_base;
  logic [1:0][9:0]           base_pair;
  logic [47:0]               even_digits;
  logic [47:0]               odd_digits;

  assign even_digits = tap_digits_q[0];
  assign odd_digits  = tap_digits_q[1];

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic [119:0] word;

    assign word = window_words[i];

    always_comb begin
      window_pair[i] = '0;
      for (int p = 0; p < 6; p++) begin
        window_pair[i] = window_pair[i] | ({20{next_pair[p]}} & word[20*p +: 20]);
      end
    end

    always_comb begin
      buffer_digits[0][i] = '0;
      buffer_digits[1][i] = '0;
      buffer_base[i]      = '0;
      for (int rotation = 0; rotation < 4; rotation++) begin
        if (next_rotation[rotation]) begin
          buffer_digits[0][i] = even_digits[12*((i - rotation) & 3) +: 12];
          if (((i - rotation) & 3) != 0) begin
            buffer_digits[1][i] = odd_digits[12*(((i - rotation) & 3) - 1) +: 12];
          end
          if (((i - rotation) & 3) == 2) begin
            buffer_base[i] = window_pair[i];
          end
        end
      end
    end
  end

  assign base_pair = buffer_base[0] | buffer_base[1] | buffer_base[2] | buffer_base[3];

  logic [1:0][1:0][SUM_BITS-1:0] older_sum;
  logic [1:0][1:0][SUM_BITS-1:0] older_carry;

  for (genvar column = 0; column < 2; column++) begin : g_older_column
    for (genvar phase = 0; phase < 2; phase++) begin : g_older_phase
      logic [MAX_ROWS*SUM_BITS-1:0] rows;

      for (genvar i = 0; i < 4; i++) begin : g_product
        assign rows[4*SUM_BITS*i +: 4*SUM_BITS] = product_rows(window_pair[i][column],
                                                               buffer_digits[phase][i]);
      end

      assign rows[16*SUM_BITS +: 2*SUM_BITS] = {{SUM_BITS{1'b0}}, phase_constant_q[phase]};

      assign {older_carry[column][phase], older_sum[column][phase]} = compress(rows, 17);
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

  assign newest_pair = newest_pair_q;

  for (genvar column = 0; column < 2; column++) begin : g_newest_column
    logic [MAX_ROWS*SUM_BITS-1:0] rows;
    logic [2*SUM_BITS-1:0]        reduced;
    logic [SUM_BITS-7:0]          even_rounded;
    logic [5:0]                   unused_even_fraction;
    logic [SUM_BITS-7:0]          odd_rounded;
    logic [5:0]                   unused_odd_fraction;

    assign {even_rounded, unused_even_fraction} = older_sum_q[column][0]
                                                + older_carry_q[column][0];
    assign next_even[column] = round_saturate(even_rounded);

    always_comb begin
      rows = '0;
      rows[0 +: 4*SUM_BITS]         = product_rows(newest_pair[column],
                                                   column == 0 ? ~newest_digits_q
                                                               : tap_digits_q[1][3]);
      rows[4*SUM_BITS +: SUM_BITS]  = older_sum_q[column][1];
      rows[5*SUM_BITS +: SUM_BITS]  = older_carry_q[column][1];
    end

    assign reduced = compress(rows, 6);
    assign {odd_rounded, unused_odd_fraction} = reduced[SUM_BITS +: SUM_BITS]
                                              + reduced[0 +: SUM_BITS];
    assign next_odd[column] = round_saturate(odd_rounded);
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

  // The horizontal pass multiplies the newest pair by up to four taps at E2
  // (column 0 in every slot, column 1 in slot 2), and each product gets its
  // own copy of the pair so that no buffer tree delays the E2 path.
  // Synthesis merges registers of equal function, so the copies differ from
  // the history and from each other: copies 0, 2 and 3 also load on tokens
  // that shift no pair (E2 then reads no newest column), and copies 1 and 2
  // hold the complement.
  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    localparam int COLUMN     = copy == 3 ? 1 : 0;
    localparam bit EVERY      = copy != 1;
    localparam bit COMPLEMENT = copy == 1 || copy == 2;

    logic [12:0] copy_even_q;
    logic [12:0] copy_odd_q;
    logic [12:0] load_even;
    logic [12:0] load_odd;

    assign load_even = p_edge_right ? newest_even[1] : next_even[COLUMN];
    assign load_odd  = p_edge_right ? newest_odd[1]  : next_odd[COLUMN];

    always_ff @(posedge core_clk) begin
      if (!stall_east_q && advance_e1 && (EVERY || p_shift)) begin
        copy_even_q <= COMPLEMENT ? ~load_even : load_even;
        copy_odd_q  <= COMPLEMENT ? ~load_odd  : load_odd;
      end
    end

    assign newest_copy_even[copy] = COMPLEMENT ? ~copy_even_q : copy_even_q;
    assign newest_copy_odd[copy]  = COMPLEMENT ? ~copy_odd_q  : copy_odd_q;
  end

endmodule
