// ============================================================================
// hrd_lane.sv : entropy decoder lane
// ============================================================================

module hrd_lane (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                stall,

  // ---------------------------------------------------------------- code table
  input  logic [83:0]         code_count,
  input  logic [155:0]        code_first,
  input  logic [83:0]         code_index,
  input  logic [11:0]         escape_code,
  input  logic [3:0]          escape_length,
  input  logic [767:0]        symbols,

  // ---------------------------------------------------------------- tile hand-out
  input  logic                tile_valid,
  output logic                tile_ready,
  input  logic [15:0]         tile_word,
  input  logic [6:0]          tile_offset,
  input  logic [11:0]         tile_length,
  input  logic [4:0]          tile_words,
  input  logic [4:0]          tile_slot,
  output logic                holding,
  output logic [15:0]         first_word,

  // ---------------------------------------------------------------- bitstream buffer reads
  output logic                fetch_request,
  output logic [8:0]          fetch_address,
  input  logic                fetch_grant,
  input  logic [1:0][127:0]   bits_read_data,

  // ---------------------------------------------------------------- group writes
  output logic                group_request,
  output logic [8:0]          group_address,
  output logic [95:0]         group_data,
  input  logic                group_grant,

  // ---------------------------------------------------------------- tile completion
  output logic                done_request,
  output logic [4:0]          done_slot,
  output logic [15:0]         done_map,
  input  logic                done_grant,
  output logic                malformed
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_LOAD   = 2'd1;
  localparam logic [1:0] STATE_TREE   = 2'd2;
  localparam logic [1:0] STATE_DECODE = 2'd3;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Waiting tile
  logic         next_valid_q;
  logic [15:0]  next_word_q;
  logic [6:0]   next_offset_q;
  logic [11:0]  next_length_q;
  logic [4:0]   next_words_q;
  logic [4:0]   next_slot_q;

  // Read side of the tile in decode
  logic         read_active_q;
  logic [1:0]   read_tag_q;
  logic [15:0]  read_first_word_q;
  logic [6:0]   read_offset_q;
  logic         read_high_q;
  logic [4:0]   read_index_q;
  logic [4:0]   read_words_q;
  logic [11:0]  read_length_q;
  logic [4:0]   read_slot_q;

  // Decode side
  logic [1:0]   state_q;
  logic         switch_q;
  logic [31:0]  head_q;
  logic [4:0]   slot_q;
  logic [15:0]  map_q;
  logic [15:0]  pending_q;
  logic [15:0]  pending_rest_q;
  logic         rest_empty_q;
  logic [30:0]  tree_held_q;
  logic         map_load_q;
  logic         rest_load_q;
  logic [2:0]   residual_q;

  // Prefetch words, a ring of four from the oldest at word_head_q. The
  // read starts at read_word_q, which is always word_head_q plus
  // pop_pending_q and is kept in a register of its own, so that the fresh
  // bits are picked by registers alone.
  logic [127:0] word_q       [4];
  logic [1:0]   word_tag_q   [4];
  logic [1:0]   word_head_q;
  logic [1:0]   read_word_q;
  logic [2:0]   word_count_q;
  logic         pop_pending_q;

  // Fetch
  logic         fetch_request_q;
  logic [8:0]   fetch_address_q;
  logic [4:0]   fetch_left_q;
  logic [1:0]   fetch_tag_q;
  logic         capture_q;
  logic         capture_bank_q;
  logic [1:0]   capture_tag_q;

  // Symbol lookup stage
  logic         lookup_valid_q;
  logic         lookup_tree_q;
  logic         lookup_residual_q;
  logic         lookup_end_q;
  logic         lookup_miss_q;
  logic [4:0]   lookup_shift_q;
  logic [11:0]  lookup_length_q;
  logic [23:0]  lookup_peek_q;
  logic [5:0]   lookup_index_q;
  logic         lookup_escape_q;
  logic [2:0]   lookup_position_q;
  logic [3:0]   lookup_group_q;
  logic [4:0]   lookup_slot_q;
  logic [11:0]  remaining_q;
  logic         tile_bad_q;

  // Group assembly and writes
  logic [83:0]  assembly_q;
  logic         write_valid_q;
  logic [95:0]  write_data_q;
  logic [8:0]   write_address_q;

  // Completion
  logic         done_valid_q;
  logic [4:0]   done_slot_q;
  logic [15:0]  done_map_q;
  logic         malformed_q;

  // ==========================================================================
  // Presence tree
  // ==========================================================================

  // Tree bit k is head bit 31 - k. The length is one bit plus two for
  // every 1 above the leaves. Each level's bits are contiguous on the
  // stream, so the level-3 count is taken for every possible level-1 and
  // level-2 count at once and the matching one is selected.
  logic [30:0]  tree_bits;
  logic [4:0]   tree_length;
  logic         tree_coded;
  logic [15:0]  tree_map;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      tree_bits[k] = head_q[31 - k];
    end
  end

  always_comb begin
    logic [1:0] level1_ones;
    logic [2:0] level2_ones [3];
    logic [3:0] level3_ones;

    level1_ones    = 2'(tree_bits[1]) + 2'(tree_bits[2]);
    level2_ones[0] = '0;
    level2_ones[1] = 3'(tree_bits[3]) + 3'(tree_bits[4]);
    level2_ones[2] = 3'(tree_bits[3]) + 3'(tree_bits[4]) + 3'(tree_bits[5]) + 3'(tree_bits[6]);

    tree_length = '0;
    for (int k1 = 0; k1 <= 2; k1++) begin
      for (int k2 = 0; k2 <= 4; k2++) begin
        level3_ones = '0;
        for (int k = 0; k < 8; k++) begin
          if (k < 2 * k2) begin
            level3_ones = level3_ones + 4'(tree_bits[3 + 2 * k1 + k]);
          end
        end
        if (k2 <= 2 * k1) begin
          tree_length = tree_length
                      | ({5{tree_bits[0] && level1_ones == 2'(k1) && level2_ones[k1] == 3'(k2)}}
                         & (5'(3 + 2 * (k1 + k2)) + {level3_ones, 1'b0}));
        end
      end
    end
    tree_length = tree_length | {4'b0, !tree_bits[0]};
  end

  // Whether any group is coded is found the same way, from the leaf bits
  // that follow each possible level-3 count.
  always_comb begin
    logic [1:0] level1_ones;
    logic [2:0] level2_ones [3];
    logic [3:0] level3_ones;
    logic       leaf_one;

    level1_ones    = 2'(tree_bits[1]) + 2'(tree_bits[2]);
    level2_ones[0] = '0;
    level2_ones[1] = 3'(tree_bits[3]) + 3'(tree_bits[4]);
    level2_ones[2] = 3'(tree_bits[3]) + 3'(tree_bits[4]) + 3'(tree_bits[5]) + 3'(tree_bits[6]);

    tree_coded = 1'b0;
    for (int k1 = 0; k1 <= 2; k1++) begin
      for (int k2 = 0; k2 <= 4; k2++) begin
        level3_ones = '0;
        for (int k = 0; k < 8; k++) begin
          if (k < 2 * k2) begin
            level3_ones = level3_ones + 4'(tree_bits[3 + 2 * k1 + k]);
          end
        end
        leaf_one = 1'b0;
        for (int k = 0; k < 16; k++) begin
          if (k < 4 * k2) begin
            leaf_one = leaf_one || ((5'(k) < {level3_ones, 1'b0}) && tree_bits[3 + 2 * k1 + 2 * k2 + k]);
          end
        end
        if (k2 <= 2 * k1) begin
          tree_coded = tree_coded
                    || (tree_bits[0] && level1_ones == 2'(k1) && level2_ones[k1] == 3'(k2) && leaf_one);
        end
      end
    end
  end

  // The map itself is decoded in the cycle after the tree, from the held
  // tree bits, and is first needed at the end of the first group.

  always_comb begin
    logic [1:0] level1;
    logic [3:0] level2;
    logic [7:0] level3;
    logic [4:0] position;
    logic [3:0] rank;

    level1   = tree_held_q[0] ? {tree_held_q[2], tree_held_q[1]} : 2'b00;
    level2   = '0;
    level3   = '0;
    tree_map = '0;

    position = 5'd3;
    rank     = '0;
    for (int m = 0; m < 2; m++) begin
      if (level1[m]) begin
        level2[2 * m]     = tree_held_q[int'(position) + 2 * int'(rank)];
        level2[2 * m + 1] = tree_held_q[int'(position) + 2 * int'(rank) + 1];
        rank              = rank + 4'd1;
      end
    end

    position = position + {rank[3:0], 1'b0};
    rank     = '0;
    for (int m = 0; m < 4; m++) begin
      if (level2[m]) begin
        level3[2 * m]     = tree_held_q[int'(position) + 2 * int'(rank)];
        level3[2 * m + 1] = tree_held_q[int'(position) + 2 * int'(rank) + 1];
        rank              = rank + 4'd1;
      end
    end

    position = position + {rank[3:0], 1'b0};
    rank     = '0;
    for (int m = 0; m < 8; m++) begin
      if (level3[m]) begin
        tree_map[2 * m]     = tree_held_q[int'(position) + 2 * int'(rank)];
        tree_map[2 * m + 1] = tree_held_q[int'(position) + 2 * int'(rank) + 1];
        rank                = rank + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Code match
  // ==========================================================================

  // Every length is compared at once against the 12-bit peek. The end of
  // each length's range (first plus count) is registered left-aligned to 12
  // bits. These ends never fall as the length grows, so the code length is
  // the first length whose end lies above the peek. The shorter lengths that
  // missed leave the peek at or above first[l], so first[l] needs no compare
  // and the match needs no priority chain.
  logic [11:0]  peek_code;
  logic [5:0]   symbol_by_length [12];
  logic [5:0]   symbol_matched;
  logic [11:0]  code_below;
  logic [11:0]  code_select;
  logic [11:0]  escape_mask_q;
  logic [11:0]  escape_word_q;
  logic [11:0]  escape_place_q;
  logic [4:0]   escape_shift_q;
  logic         escape_hit;
  logic         code_escape;
  logic         code_miss;
  logic [4:0]   code_shift;

  assign peek_code = head_q[31:20];

  // The compare is written out bit by bit, so that it maps to a shallow
  // tree and not to a carry chain
  function automatic logic peek_below(input logic [11:0] peek, input logic [11:0] bound);
    logic [11:0] same;
    logic        below;

    same  = ~(peek ^ bound);
    below = 1'b0;
    for (int i = 0; i < 12; i++) begin
      below = below | (!peek[i] && bound[i] && &(same | ~(12'hfff << (i + 1))));
    end
    return below;
  endfunction

  for (genvar l = 1; l <= 12; l++) begin : g_length
    logic [12:0]    first;
    logic [6:0]     count;
    logic [13:0]    limit;
    logic [11:0]    limit_aligned_q;
    logic           limit_above_q;
    logic [5:0]     symbol_offset_q;

    assign first = code_first[13 * (l - 1) +: 13];
    assign count = code_count[7 * (l - 1) +: 7];
    assign limit = {1'b0, first} + {7'b0, count};

    always_ff @(posedge clk) begin
      if (!stall) begin
        limit_aligned_q <= 12'(limit[l - 1:0]) << (12 - l);
        limit_above_q   <= |limit[13:l];
        symbol_offset_q <= code_index[7 * (l - 1) +: 6] - first[5:0];
      end
    end

    assign code_below[l - 1]       = limit_above_q || peek_below(peek_code, limit_aligned_q);
    assign symbol_by_length[l - 1] = 6'(peek_code[11 -: l]) + symbol_offset_q;
  end

  // Only the low six bits of each base index matter
  logic [11:0]  unused_index_bits;

  for (genvar l = 1; l <= 12; l++) begin : g_unused
    assign unused_index_bits[l - 1] = code_index[7 * l - 1];
  end

  assign code_select = code_below & ~{code_below[10:0], 1'b0};
  assign code_miss   = !code_below[11];

  // Escape code word, left-aligned with its mask and length
  always_ff @(posedge clk) begin
    if (!stall) begin
      escape_mask_q  <= ~(12'hfff >> escape_length);
      escape_word_q  <= escape_code << (4'd12 - escape_length);
      escape_shift_q <= 5'(escape_length) + 5'd12;
      for (int l = 1; l <= 12; l++) begin
        escape_place_q[l - 1] <= (escape_length == 4'(l));
      end
    end
  end

  assign escape_hit  = ((peek_code ^ escape_word_q) & escape_mask_q) == '0;
  assign code_escape = escape_hit && |(code_select & escape_place_q);

  // Symbol index of the match, kept to six bits since indices past 63 wrap.
  // Only the value is looked up one stage later.
  always_comb begin
    symbol_matched = '0;
    for (int l = 0; l < 12; l++) begin
      symbol_matched = symbol_matched | ({6{code_select[l]}} & symbol_by_length[l]);
    end
  end

  // Binary shift, for the lookup stage only
  always_comb begin
    code_shift = '0;
    for (int l = 0; l < 12; l++) begin
      code_shift = code_shift | ({5{code_select[l]}} & 5'(l + 1));
    end
    if (code_escape) begin
      code_shift = escape_shift_q;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  // The 64-bit window is the held head and the next 32 bits taken from the
  // two oldest prefetch words at the read offset. Each possible code length
  // has its own shifted head, and the one-hot match picks one of them, so the
  // match drives no shifter.
  logic         head_in_tile;
  logic         second_in_tile;
  logic [31:0]  fresh_window;
  logic [31:0]  fresh_mask;
  logic [31:0]  fresh_bits;
  logic [63:0]  window;
  logic [31:0]  tree_shifted;
  logic [31:0]  escape_shifted;
  logic [31:0]  code_shifted;
  logic [31:0]  head_shifted;
  logic [4:0]   shift;

  // Ring place of the word a given number of places after the head
  function automatic logic [1:0] word_place(input logic [1:0] head, input logic [1:0] step);
    return head + step;
  endfunction

  // Bits past the tile's last word read as zeros, so that no prefetch word
  // left unloaded since reset reaches the decode.
  assign head_in_tile   = read_index_q < read_words_q;
  assign second_in_tile = {1'b0, read_index_q} + 6'd1 < {1'b0, read_words_q};

  // A word passed by the loop leaves the prefetch words one cycle later, so
  // the loop drives only pop_pending_q. Until then the read starts one word
  // further on, at read_word_q. The ring's sixteen 32-bit chunks are
  // numbered from word 0's high bits; the chunk that holds the offset and
  // the one after it are selected first, then the bit shift within them,
  // which keeps the offset's fan-out low. Bits past the tile's words are
  // masked last.
  always_comb begin
    logic [31:0] ring_chunk [16];
    logic [63:0] chunk_pair;
    logic [3:0]  chunk;

    for (int n = 0; n < 16; n++) begin
      ring_chunk[n] = word_q[n / 4][127 - 32 * (n % 4) -: 32];
    end
    chunk      = {read_word_q, read_offset_q[6:5]};
    chunk_pair = '0;
    for (int k = 0; k < 16; k++) begin
      if (chunk == 4'(k)) begin
        chunk_pair = {ring_chunk[k], ring_chunk[(k + 1) % 16]};
      end
    end
    fresh_window = chunk_pair[6'd63 - {1'b0, read_offset_q[4:0]} -: 32];
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      fresh_mask[31 - j] = head_in_tile && (second_in_tile || ({1'b0, read_offset_q} + 8'(j) < 8'd128));
    end
  end

  assign fresh_bits     = fresh_window & fresh_mask;
  assign window         = {head_q, fresh_bits};

  assign tree_shifted   = window[6'd63 - {1'b0, tree_length} -: 32];
  assign escape_shifted = window[6'd63 - {1'b0, escape_shift_q} -: 32];

  // A peek that matches no length keeps the head
  always_comb begin
    code_shifted = code_miss ? head_q : 32'd0;
    for (int l = 0; l < 12; l++) begin
      code_shifted = code_shifted | ({32{code_select[l]}} & window[62 - l -: 32]);
    end
  end

  assign head_shifted = (state_q == STATE_TREE) ? tree_shifted
                      : code_escape             ? escape_shifted
                                                : code_shifted;

  assign shift = (state_q == STATE_TREE) ? tree_length : code_shift;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic         head_load;
  logic         decoding;
  logic         group_last;
  logic         tile_last;
  logic         tile_end;
  logic         switch_predict;
  logic         switch_read;
  logic         need_head_word;
  logic         need_second_word;
  logic         have_head_word;
  logic         have_second_word;
  logic         fresh_ready;
  logic         write_wait;
  logic         done_wait;
  logic         advance;
  logic [7:0]   offset_sum;
  logic         offset_carry;
  logic [3:0]   group_current;
  logic         lookup_group_done;

  // Head loads from the fresh bits when a tile starts
  assign head_load = (state_q == STATE_LOAD) || (state_q == STATE_DECODE && switch_q);
  assign decoding  = (state_q == STATE_DECODE);

  assign group_last = (residual_q == 3'd7);
  assign tile_last  = group_last && rest_empty_q;

  // Last residuals that were not foreseen one cycle ahead. A tile with no
  // coded group ends through the idle state, which keeps the tree decode
  // out of the read side's controls.
  assign tile_end = decoding && tile_last && !switch_q;

  // The read side moves to the waiting tile one cycle before the last
  // residual, so that the next tile's head loads in the last residual's cycle.
  assign switch_predict = decoding && !switch_q && (residual_q == 3'd6) && rest_empty_q
                       && next_valid_q;

  assign switch_read = next_valid_q
                    && (switch_predict || tile_end || state_q == STATE_IDLE);

  // Words the fresh bits need
  assign need_head_word   = head_in_tile;
  assign need_second_word = read_high_q && second_in_tile;
  assign have_head_word   = (word_count_q > 3'(pop_pending_q))
                         && (word_tag_q[read_word_q] == read_tag_q);
  assign have_second_word = (word_count_q >= 3'd2 + 3'(pop_pending_q))
                         && (word_tag_q[word_place(read_word_q, 2'd1)] == read_tag_q);
  assign fresh_ready      = (!need_head_word || have_head_word) && (!need_second_word || have_second_word);

  // A full group or a finished tile waits for its register
  assign lookup_group_done = lookup_valid_q && lookup_residual_q && (lookup_position_q == 3'd7);
  assign write_wait        = lookup_group_done && write_valid_q;
  assign done_wait         = lookup_valid_q && lookup_end_q && done_valid_q;

  assign advance = !stall && !write_wait && !done_wait
                && ((state_q == STATE_IDLE) || fresh_ready);

  // Read offset, and whether it lies past bit 96 so that the fresh bits need
  // the second word. Both are formed for every code length ahead of the
  // match.
  logic [7:0]   offset_code [12];
  logic [7:0]   offset_escape;
  logic [7:0]   offset_tree;
  logic [7:0]   offset_matched;
  logic         high_matched;
  logic         offset_high;

  always_comb begin
    for (int l = 0; l < 12; l++) begin
      offset_code[l] = {1'b0, read_offset_q} + 8'(l + 1);
    end
    offset_escape = {1'b0, read_offset_q} + {3'b0, escape_shift_q};
    offset_tree   = {1'b0, read_offset_q} + {3'b0, tree_length};

    offset_matched = code_miss ? {1'b0, read_offset_q} : 8'd0;
    high_matched   = code_miss && (read_offset_q > 7'd96);
    for (int l = 0; l < 12; l++) begin
      offset_matched = offset_matched | ({8{code_select[l]}} & offset_code[l]);
      high_matched   = high_matched || (code_select[l] && (offset_code[l][6:0] > 7'd96));
    end
    if (code_escape) begin
      offset_matched = offset_escape;
      high_matched   = (offset_escape[6:0] > 7'd96);
    end

    if (head_load) begin
      offset_sum  = {1'b0, read_offset_q} + 8'd32;
      offset_high = (read_offset_q[6:5] == 2'd2) && (read_offset_q[4:0] != 5'd0);
    end else if (state_q == STATE_TREE) begin
      offset_sum  = offset_tree;
      offset_high = (offset_tree[6:0] > 7'd96);
    end else if (decoding) begin
      offset_sum  = offset_matched;
      offset_high = high_matched;
    end else begin
      offset_sum  = {1'b0, read_offset_q};
      offset_high = (read_offset_q > 7'd96);
    end
  end

  assign offset_carry = offset_sum[7];

  // Coded groups still to decode, the lowest being the current one. The
  // rest after the current group is kept in its own register.
  always_comb begin
    group_current = '0;
    for (int g = 0; g < 16; g++) begin
      if (pending_q[g] && !pending_rest_q[g]) begin
        group_current = group_current | 4'(g);
      end
    end
  end

  // ==========================================================================
  // Tile hand-out
  // ==========================================================================

  assign tile_ready = !next_valid_q && !reset_q;
  assign holding    = read_active_q || next_valid_q;
  assign first_word = read_active_q ? read_first_word_q : next_word_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      next_valid_q <= 1'b0;
    end else if (!stall) begin
      if (tile_valid && tile_ready) begin
        next_valid_q <= 1'b1;
      end else if (advance && switch_read) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && tile_valid && tile_ready) begin
      next_word_q   <= tile_word;
      next_offset_q <= tile_offset;
      next_length_q <= tile_length;
      next_words_q  <= tile_words;
      next_slot_q   <= tile_slot;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_active_q <= 1'b0;
      read_tag_q    <= '0;
    end else if (advance) begin
      if (switch_read) begin
        read_active_q <= 1'b1;
        read_tag_q    <= read_tag_q + 2'd1;
      end else if (tile_end || (state_q == STATE_TREE && !tree_coded)) begin
        read_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (switch_read) begin
        read_first_word_q <= next_word_q;
        read_offset_q     <= next_offset_q;
        read_high_q       <= (next_offset_q > 7'd96);
        read_index_q      <= '0;
        read_words_q      <= next_words_q;
        read_length_q     <= next_length_q;
        read_slot_q       <= next_slot_q;
      end else begin
        read_offset_q <= offset_sum[6:0];
        read_high_q   <= offset_high;
        if (offset_carry && need_head_word) begin
          read_index_q <= read_index_q + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Decode side
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q  <= STATE_IDLE;
      switch_q <= 1'b0;
    end else if (advance) begin
      switch_q <= switch_predict;
      case (state_q)
        STATE_IDLE: begin
          if (switch_read) begin
            state_q <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          state_q <= STATE_TREE;
        end
        STATE_TREE: begin
          state_q <= tree_coded ? STATE_DECODE : STATE_IDLE;
        end
        default: begin
          if (switch_q) begin
            state_q <= STATE_TREE;
          end else if (tile_last) begin
            state_q <= switch_read ? STATE_LOAD : STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (head_load) begin
        head_q <= fresh_bits;
        slot_q <= read_slot_q;
      end else if (state_q == STATE_TREE || decoding) begin
        head_q <= head_shifted;
      end
    end
  end

  // Lowest set bit cleared, from an OR over the bits below each bit
  function automatic logic [15:0] lowest_cleared(input logic [15:0] groups);
    logic [15:0] rest;

    for (int g = 0; g < 16; g++) begin
      rest[g] = groups[g] && |(groups & ~(16'hffff << g));
    end
    return rest;
  endfunction

  logic [15:0]  pending_first;
  logic [15:0]  pending_after;

  assign pending_first = lowest_cleared(pending_q);
  assign pending_after = lowest_cleared(pending_rest_q);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (state_q == STATE_TREE) begin
        tree_held_q <= tree_bits;
        residual_q  <= '0;
      end else if (decoding) begin
        residual_q <= residual_q + 3'd1;
        if (map_load_q) begin
          map_q     <= tree_map;
          pending_q <= tree_map;
        end else if (rest_load_q) begin
          pending_rest_q <= pending_first;
          rest_empty_q   <= (pending_first == '0);
        end else if (group_last) begin
          pending_q      <= pending_rest_q;
          pending_rest_q <= pending_after;
          rest_empty_q   <= (pending_after == '0);
        end
      end
    end
  end

  // The rest of the map is first needed at the end of the first group, so
  // it is taken from the loaded map one cycle later
  always_ff @(posedge clk) begin
    if (reset_q) begin
      map_load_q  <= 1'b0;
      rest_load_q <= 1'b0;
    end else if (advance) begin
      map_load_q  <= (state_q == STATE_TREE);
      rest_load_q <= map_load_q;
    end
  end

  // ==========================================================================
  // Prefetch words
  // ==========================================================================

  // A tile switch drops every word of the old tile, and a capture of an old
  // word that was already in flight is dropped from the count on arrival.
  // Pops only move the head, and every capture is written at the tail,
  // which pops do not move, so the words themselves load from registers.
  logic [1:0]   read_tag_next;
  logic [2:0]   old_words;
  logic [2:0]   switch_pops;
  logic [2:0]   pop_count;
  logic         pop_next;
  logic         capture_keep;
  logic [127:0] capture_data;

  assign read_tag_next = (advance && switch_read) ? read_tag_q + 2'd1 : read_tag_q;

  // Words of the old tile, from the first one the loop has not passed
  always_comb begin
    logic [2:0] count;
    logic       old;

    count     = word_count_q - 3'(pop_pending_q);
    old       = 1'b1;
    old_words = '0;
    for (int k = 0; k < 4; k++) begin
      old = old && (3'(k) < count)
         && (word_tag_q[word_place(read_word_q, 2'(k))] == read_tag_q);
      if (old) begin
        old_words = 3'(k + 1);
      end
    end
  end

  assign switch_pops = (advance && switch_read) ? old_words : 3'd0;
  assign pop_count   = 3'(pop_pending_q) + switch_pops;
  assign pop_next    = advance && !switch_read && offset_carry && need_head_word;

  assign capture_keep = capture_q && !stall
                     && (capture_tag_q == read_tag_next || capture_tag_q == read_tag_next + 2'd1);
  assign capture_data = bits_read_data[capture_bank_q];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_head_q   <= '0;
      read_word_q   <= '0;
      word_count_q  <= '0;
      pop_pending_q <= 1'b0;
    end else if (!stall) begin
      word_head_q   <= word_place(word_head_q, pop_count[1:0]);
      word_count_q  <= word_count_q - pop_count + 3'(capture_keep);
      pop_pending_q <= pop_next;
      // read_word_q already counts the pending pop. A switch adds the old
      // tile's words and leaves no pending pop; otherwise the new pending
      // pop is added.
      if (advance && switch_read) begin
        read_word_q <= word_place(read_word_q, old_words[1:0]);
      end else begin
        read_word_q <= word_place(read_word_q, 2'(pop_next));
      end
    end
  end

  // The ring is never full when a word arrives, since the fetch counts
  // every word in flight
  always_ff @(posedge clk) begin
    if (capture_q && !stall) begin
      word_q[word_place(word_head_q, word_count_q[1:0])]     <= capture_data;
      word_tag_q[word_place(word_head_q, word_count_q[1:0])] <= capture_tag_q;
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // Words are fetched in stream order, the tile in decode first and then the
  // waiting tile, as far as the four prefetch words allow.
  logic         fetch_taken;
  logic         fetch_restart;
  logic         fetch_follow;
  logic [4:0]   fetch_left_next;
  logic [2:0]   fetch_occupancy;

  assign fetch_request = fetch_request_q;
  assign fetch_address = fetch_address_q;
  assign fetch_taken   = fetch_request_q && fetch_grant && !stall;

  assign fetch_restart = advance && switch_read && (fetch_tag_q != read_tag_q + 2'd1);
  assign fetch_follow  = !fetch_restart && (fetch_tag_q == read_tag_q) && read_active_q && next_valid_q
                      && (fetch_left_next == '0);

  assign fetch_left_next = fetch_left_q - 5'(fetch_taken);

  // Pops of this cycle are left out, so the count can only be high
  assign fetch_occupancy = word_count_q - pop_count
                         + 3'(capture_keep) + 3'(fetch_taken);


  always_ff @(posedge clk) begin
    if (reset_q) begin
      fetch_request_q <= 1'b0;
      fetch_left_q    <= '0;
      fetch_tag_q     <= '0;
      capture_q       <= 1'b0;
    end else if (!stall) begin
      capture_q <= fetch_taken;
      if (fetch_restart || fetch_follow) begin
        fetch_left_q    <= next_words_q;
        fetch_tag_q     <= read_tag_q + 2'd1;
        fetch_request_q <= (next_words_q != '0) && (fetch_occupancy < 3'd4);
      end else begin
        fetch_left_q    <= fetch_left_next;
        fetch_request_q <= (fetch_left_next != '0) && (fetch_occupancy < 3'd4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (fetch_taken) begin
        capture_bank_q <= fetch_address_q[0];
        capture_tag_q  <= fetch_tag_q;
      end
      if (fetch_restart || fetch_follow) begin
        fetch_address_q <= next_word_q[8:0];
      end else if (fetch_taken) begin
        fetch_address_q <= fetch_address_q + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Symbol lookup stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_valid_q <= 1'b0;
    end else if (advance) begin
      lookup_valid_q <= (state_q == STATE_TREE) || decoding;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lookup_tree_q      <= (state_q == STATE_TREE);
      lookup_residual_q  <= decoding;
      lookup_end_q       <= tile_end || (decoding && switch_q) || (state_q == STATE_TREE && !tree_coded);
      lookup_miss_q      <= decoding && code_miss;
      lookup_shift_q     <= shift;
      lookup_length_q    <= read_length_q;
      lookup_peek_q      <= head_q[31:8];
      lookup_index_q     <= symbol_matched;
      lookup_escape_q    <= code_escape;
      lookup_position_q  <= residual_q;
      lookup_group_q     <= group_current;
      lookup_slot_q      <= slot_q;
    end
  end

  logic [11:0]  symbol_value;
  logic [11:0]  raw_value;
  logic [11:0]  residual_value;
  logic         entry_bad;
  logic         tile_bad;

  assign symbol_value   = symbols[12 * lookup_index_q +: 12];
  assign residual_value = lookup_escape_q ? raw_value : symbol_value;

  // Raw bits follow the escape code word
  always_comb begin
    raw_value = '0;
    for (int l = 1; l <= 12; l++) begin
      raw_value = raw_value | ({12{escape_place_q[l - 1]}} & lookup_peek_q[23 - l -: 12]);
    end
  end

  // Bits left in the tile are counted here, one cycle after the loop, so an
  // overrun shows one cycle after its code.
  logic [11:0]  remaining_base;

  assign remaining_base = lookup_tree_q ? lookup_length_q : remaining_q;
  assign entry_bad      = lookup_miss_q || ({7'b0, lookup_shift_q} > remaining_base);
  assign tile_bad       = tile_bad_q || entry_bad;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tile_bad_q <= 1'b0;
    end else if (advance && lookup_valid_q) begin
      tile_bad_q <= tile_bad && !lookup_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && lookup_valid_q) begin
      remaining_q <= remaining_base - {7'b0, lookup_shift_q};
    end
  end

  // ==========================================================================
  // Group assembly and writes
  // ==========================================================================

  assign group_request = write_valid_q;
  assign group_address = write_address_q;
  assign group_data    = write_data_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (advance && lookup_valid_q && lookup_residual_q && lookup_position_q == 3'(k)) begin
        assembly_q[12 * k +: 12] <= residual_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid_q <= 1'b0;
    end else if (!stall) begin
      if (advance && lookup_group_done) begin
        write_valid_q <= 1'b1;
      end else if (group_grant) begin
        write_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && advance && lookup_group_done) begin
      write_data_q    <= {residual_value, assembly_q};
      write_address_q <= {lookup_slot_q, lookup_group_q};
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // The map goes out only after the tile's last group is written.
  assign done_request = done_valid_q && !write_valid_q;
  assign done_slot    = done_slot_q;
  assign done_map     = done_map_q;
  assign malformed    = malformed_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      done_valid_q <= 1'b0;
      malformed_q  <= 1'b0;
    end else if (!stall) begin
      malformed_q <= advance && lookup_valid_q && lookup_end_q && tile_bad;
      if (advance && lookup_valid_q && lookup_end_q) begin
        done_valid_q <= 1'b1;
      end else if (done_request && done_grant) begin
        done_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && lookup_valid_q && lookup_end_q) begin
      done_slot_q <= lookup_slot_q;
      done_map_q  <= (tile_bad || lookup_tree_q) ? '0 : map_q;
    end
  end

endmodule
