// ============================================================================
// hrd_hfilter.sv : horizontal pass, one half-beat per cycle
// ============================================================================

module hrd_hfilter (
  input  logic                 core_clk,
  input  logic                 stall_east_q,

  input  logic [63:0]          config_taps,

  // token entering P, E1 and E2
  input  logic                 advance_p,
  input  logic [1:0]           next_pattern,
  input  logic                 advance_e1,
  input  logic                 advance_e2,

  // column history of the vertical pass
  input  logic [1:0][12:0]     newest_even,
  input  logic [1:0][12:0]     newest_odd,
  input  logic [1:0][9:0]      newest_base,
  input  logic [1:0][12:0]     middle_even,
  input  logic [1:0][12:0]     middle_odd,
  input  logic [9:0]           middle_base_high,
  input  logic [12:0]          oldest_even_high,
  input  logic [12:0]          oldest_odd_high,
  input  logic [3:0][12:0]     newest_copy_even,
  input  logic [3:0][12:0]     newest_copy_odd,

  output logic [2:0][9:0]      block_base_q,
  output logic [2:0][12:0]     upsampled_even_q,
  output logic [2:0][12:0]     upsampled_odd_q,
  output logic [2:0][12:0]     complement_even_q,
  output logic [2:0][12:0]     complement_odd_q
);

  // ==========================================================================
  // Tap placement
  // ==========================================================================

  // A half-beat reads columns at positions 1 to 7 of the history: 1 is the
  // high column of the oldest pair, 2 and 3 the middle pair, 4 and 5 the
  // newest pair before the token's own shift, and 6 and 7 the pair that the
  // token loads at E1. Taps on positions 1 to 5 are summed at E1, taps on 6
  // and 7 at E2. The pattern is the token's place in a run of four
  // half-beats, which repeats every six lower columns.
  function automatic int start_position(input int pattern, input int slot);
    case (pattern)
      0:       start_position = slot == 2 ? 4 : 3;
      1:       start_position = slot == 0 ? 2 : 3;
      2:       start_position = slot == 2 ? 3 : 2;
      default: start_position = slot == 0 ? 1 : 2;
    endcase
  endfunction

  // Output column phase, which alternates across the three slots
  function automatic int tap_phase(input int pattern, input int slot);
    tap_phase = (pattern + slot + 1) % 2;
  endfunction

  // Position of the column whose lower sample offsets the slot's block
  function automatic int block_position(input int pattern, input int slot);
    block_position = start_position(pattern, slot) + 2 - tap_phase(pattern, slot);
  endfunction

  // Position 1 is read only by slot 0, position 7 only by slot 2
  function automatic int first_older(input int slot);
    first_older = slot == 0 ? 1 : 2;
  endfunction

  function automatic int last_newer(input int slot);
    last_newer = slot == 2 ? 7 : 6;
  endfunction

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  localparam int SUM_BITS = 23;
  localparam int MAX_ROWS = 22;

  // Rounding term, less the bias of the slot's products (six, five, six)
  localparam logic [SUM_BITS-1:0] PRODUCT_BIAS = SUM_BITS'(85 << 13);
  localparam logic [SUM_BITS-1:0] SIX_BASE     = SUM_BITS'(32) - SUM_BITS'(6) * PRODUCT_BIAS;
  localparam logic [SUM_BITS-1:0] FIVE_BASE    = SUM_BITS'(32) - SUM_BITS'(5) * PRODUCT_BIAS;

  function automatic logic [7:0] tap_at(
    input logic [63:0] taps,
    input logic [1:0]  pattern,
    input logic [1:0]  slot,
    input int          position
  );
    int k;
    tap_at = '0;
    for (int m = 0; m < 4; m++) begin
      k = position - start_position(m, int'(slot));
      if (pattern == 2'(m) && k >= 0 && k <= 3) begin
        tap_at = taps[8*(4*tap_phase(m, int'(slot)) + k) +: 8];
      end
    end
  endfunction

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

  // Four Booth rows of one product, sign extension folded into the slot
  // constant and the negate bit of digit i - 1 in the free low bits of row i
  function automatic logic [4*SUM_BITS-1:0] product_rows(
    input logic [12:0] value,
    input logic [11:0] digits
  );
    logic [13:0] magnitude;
    logic [13:0] signed_row;
    product_rows = '0;
    for (int i = 0; i < 4; i++) begin
      magnitude  = ({14{digits[3*i]}} & {value[12], value})
                 | ({14{digits[3*i + 1]}} & {value, 1'b0});
      signed_row = magnitude ^ {14{digits[3*i + 2]}};
      product_rows[SUM_BITS*i +: SUM_BITS] = SUM_BITS'({~signed_row[13], signed_row[12:0]}) << (2*i);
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
    if (!shifted[SUM_BITS-7] && shifted[SUM_BITS-8:12] != '0) begin
      round_saturate = 13'h0FFF;
    end else if (shifted[SUM_BITS-7] && shifted[SUM_BITS-8:12] != '1) begin
      round_saturate = 13'h1000;
    end else begin
      round_saturate = shifted[12:0];
    end
  endfunction

  // ==========================================================================
  // Kernel constants
  // ==========================================================================

  logic [1:0][2:0] negative_count_q;

  always_ff @(posedge core_clk) begin
    if (!stall_east_q) begin
      negative_count_q[0] <= negative_taps(config_taps, 0);
      negative_count_q[1] <= negative_taps(config_taps, 1);
    end
  end

  // ==========================================================================
  // P: tap digits of the next half-beat
  // ==========================================================================

  logic [2:0][5:1][11:0] older_digits_q;
  logic [2:0][7:6][11:0] newer_digits_q;
  logic [1:0]            pattern_q;

  always_ff @(posedge core_clk) begin
    if (!stall_east_q && advance_p) begin
      pattern_q <= next_pattern;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_digits
    for (genvar position = 1; position <= 7; position++) begin : g_position
      if (position <= 5) begin : g_older
        always_ff @(posedge core_clk) begin
          if (!stall_east_q && advance_p) begin
            if (position >= first_older(slot)) begin
              older_digits_q[slot][position] <= booth_digits(tap_at(config_taps, next_pattern,
                                                                    2'(slot), position));
            end else begin
              older_digits_q[slot][position] <= '0;
            end
          end
        end
      end else begin : g_newer
        always_ff @(posedge core_clk) begin
          if (!stall_east_q && advance_p) begin
            if (position <= last_newer(slot)) begin
              newer_digits_q[slot][position] <= booth_digits(tap_at(config_taps, next_pattern,
                                                                    2'(slot), position));
            end else begin
              newer_digits_q[slot][position] <= '0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // E1: older columns summed a cycle ahead
  // ==========================================================================

  logic [1:0][5:1][12:0]         older_column;
  logic [1:0][2:0][SUM_BITS-1:0] older_sum;
  logic [1:0][2:0][SUM_BITS-1:0] older_carry;
  logic [2:0][9:0]               block_base;

  assign older_column[0] = {newest_even[1], newest_even[0], middle_even[1], middle_even[0],
                            oldest_even_high};
  assign older_column[1] = {newest_odd[1], newest_odd[0], middle_odd[1], middle_odd[0],
                            oldest_odd_high};

  for (genvar row = 0; row < 2; row++) begin : g_older_row
    for (genvar slot = 0; slot < 3; slot++) begin : g_older_slot
      localparam int PRODUCTS = 6 - first_older(slot);

      logic [MAX_ROWS*SUM_BITS-1:0] rows;
      logic [2:0]                   negative_count;

      for (genvar position = first_older(slot); position <= 5; position++) begin : g_product
        assign rows[4*SUM_BITS*(position - first_older(slot)) +: 4*SUM_BITS] =
          product_rows(older_column[row][position], older_digits_q[slot][position]);
      end

      assign negative_count = pattern_q[0] ^ (slot % 2 == 1) ? negative_count_q[0]
                                                              : negative_count_q[1];

      assign rows[MAX_ROWS*SUM_BITS-1 : 4*SUM_BITS*PRODUCTS] =
        {{((MAX_ROWS - 4*PRODUCTS - 2)*SUM_BITS){1'b0}},
         SUM_BITS'({negative_count, 6'b0}),
         (slot == 1 ? FIVE_BASE : SIX_BASE)};

      assign {older_carry[row][slot], older_sum[row][slot]} = compress(rows, 4*PRODUCTS + 2);
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_block
    always_comb begin
      block_base[slot] = '0;
      for (int m = 0; m < 4; m++) begin
        if (pattern_q == 2'(m)) begin
          case (block_position(m, slot))
            3:       block_base[slot] = middle_base_high;
            4:       block_base[slot] = newest_base[0];
            default: block_base[slot] = newest_base[1];
          endcase
        end
      end
    end
  end

  logic [1:0][2:0][SUM_BITS-1:0] older_sum_q;
  logic [1:0][2:0][SUM_BITS-1:0] older_carry_q;
  logic [2:0][7:6][11:0]         newer_digits_even_q;
  logic [2:0][7:6][11:0]         newer_digits_odd_q;
  logic [1:0][2:0][7:6][11:0]    newer_digits_e1;

  // Each row of E2 products has its own copy of the digits. The odd row's
  // copy holds the complement, since synthesis merges equal registers.
  always_ff @(posedge core_clk) begin
    if (!stall_east_q && advance_e1) begin
      older_sum_q         <= older_sum;
      older_carry_q       <= older_carry;
      newer_digits_even_q <= newer_digits_q;
      newer_digits_odd_q  <= ~newer_digits_q;
      block_base_q        <= block_base;
    end
  end

  assign newer_digits_e1[0] = newer_digits_even_q;
  assign newer_digits_e1[1] = ~newer_digits_odd_q;

  // ==========================================================================
  // E2: newest columns, round and saturate
  // ==========================================================================

  logic [1:0][3:0][12:0] newer_column;
  logic [1:0][2:0][12:0] upsampled;

  assign newer_column[0] = newest_copy_even;
  assign newer_column[1] = newest_copy_odd;

  for (genvar row = 0; row < 2; row++) begin : g_newer_row
    for (genvar slot = 0; slot < 3; slot++) begin : g_newer_slot
      localparam int PRODUCTS = last_newer(slot) - 5;

      logic [MAX_ROWS*SUM_BITS-1:0] rows;
      logic [2*SUM_BITS-1:0]        reduced;
      logic [SUM_BITS-7:0]          rounded;
      logic [5:0]                   unused_fraction;

      for (genvar position = 6; position <= last_newer(slot); position++) begin : g_product
        assign rows[4*SUM_BITS*(position - 6) +: 4*SUM_BITS] =
          product_rows(newer_column[row][position == 7 ? 3 : slot],
                       newer_digits_e1[row][slot][position]);
      end

      assign rows[MAX_ROWS*SUM_BITS-1 : 4*SUM_BITS*PRODUCTS] =
        {{((MAX_ROWS - 4*PRODUCTS - 2)*SUM_BITS){1'b0}},
         older_carry_q[row][slot],
         older_sum_q[row][slot]};

      assign reduced = compress(rows, 4*PRODUCTS + 2);
      assign {rounded, unused_fraction} = reduced[SUM_BITS +: SUM_BITS] + reduced[0 +: SUM_BITS];
      assign upsampled[row][slot] = round_saturate(rounded);
    end
  end

  // The correction stage subtracts every result of a block, so each result
  // is also registered as its complement, which halves the load on the E2
  // registers.
  always_ff @(posedge core_clk) begin
    if (!stall_east_q && advance_e2) begin
      upsampled_even_q  <= upsampled[0];
      upsampled_odd_q   <= upsampled[1];
      complement_even_q <= ~upsampled[0];
      complement_odd_q  <= ~upsampled[1];
    end
  end

endmodule
