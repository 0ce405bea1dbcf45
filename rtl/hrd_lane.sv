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
  logic [4:0]   read_index_q;
  logic [4:0]   read_words_q;
  logic [11:0]  read_length_q;
  logic [4:0]   read_slot_q;

  // Decode side
  logic [1:0]   state_q;
  logic         switch_q;
  logic [31:0]  head_q;
  logic [11:0]  remaining_q;
  logic [4:0]   slot_q;
  logic [15:0]  map_q;
  logic [15:0]  pending_q;
  logic [3:0]   group_q;
  logic [2:0]   residual_q;

  // Prefetch words, oldest first
  logic [127:0] word_q       [3];
  logic [1:0]   word_tag_q   [3];
  logic [1:0]   word_count_q;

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
  logic         lookup_residual_q;
  logic         lookup_end_q;
  logic         lookup_miss_q;
  logic [4:0]   lookup_shift_q;
  logic [11:0]  lookup_remaining_q;
  logic [23:0]  lookup_peek_q;
  logic [11:0]  lookup_select_q;
  logic         lookup_escape_q;
  logic [2:0]   lookup_position_q;
  logic [3:0]   lookup_group_q;
  logic [4:0]   lookup_slot_q;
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

  // Tree bit k is head bit 31 - k. The length needs only the number of ones
  // per level, because each level's bits are contiguous on the stream.
  logic [30:0]  tree_bits;
  logic [4:0]   tree_length;
  logic [15:0]  tree_map;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      tree_bits[k] = head_q[31 - k];
    end
  end

  always_comb begin
    logic [1:0] level1_ones;
    logic [2:0] level2_ones;
    logic [3:0] level3_ones;
    logic [4:0] level3_start;

    level1_ones  = 2'(tree_bits[1]) + 2'(tree_bits[2]);
    level2_ones  = '0;
    level3_ones  = '0;
    level3_start = 5'd3 + {2'b0, level1_ones, 1'b0};

    for (int k = 0; k < 4; k++) begin
      if (k < 2 * int'(level1_ones)) begin
        level2_ones = level2_ones + 3'(tree_bits[3 + k]);
      end
    end

    for (int k = 0; k < 8; k++) begin
      if (k < 2 * int'(level2_ones)) begin
        level3_ones = level3_ones + 4'(tree_bits[int'(level3_start) + k]);
      end
    end

    if (tree_bits[0]) begin
      tree_length = 5'd3 + {2'b0, level1_ones, 1'b0} + {1'b0, level2_ones, 1'b0} + {level3_ones, 1'b0};
    end else begin
      tree_length = 5'd1;
    end
  end

  always_comb begin
    logic [1:0] level1;
    logic [3:0] level2;
    logic [7:0] level3;
    logic [4:0] position;
    logic [3:0] rank;

    level1   = tree_bits[0] ? {tree_bits[2], tree_bits[1]} : 2'b00;
    level2   = '0;
    level3   = '0;
    tree_map = '0;

    position = 5'd3;
    rank     = '0;
    for (int m = 0; m < 2; m++) begin
      if (level1[m]) begin
        level2[2 * m]     = tree_bits[int'(position) + 2 * int'(rank)];
        level2[2 * m + 1] = tree_bits[int'(position) + 2 * int'(rank) + 1];
        rank              = rank + 4'd1;
      end
    end

    position = position + {rank[3:0], 1'b0};
    rank     = '0;
    for (int m = 0; m < 4; m++) begin
      if (level2[m]) begin
        level3[2 * m]     = tree_bits[int'(position) + 2 * int'(rank)];
        level3[2 * m + 1] = tree_bits[int'(position) + 2 * int'(rank) + 1];
        rank              = rank + 4'd1;
      end
    end

    position = position + {rank[3:0], 1'b0};
    rank     = '0;
    for (int m = 0; m < 8; m++) begin
      if (level3[m]) begin
        tree_map[2 * m]     = tree_bits[int'(position) + 2 * int'(rank)];
        tree_map[2 * m + 1] = tree_bits[int'(position) + 2 * int'(rank) + 1];
        rank                = rank + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Code match
  // ==========================================================================

  // Every length is compared at once against the 12-bit peek, and the
  // escape's own code word is compared in the same cycle.
  logic [11:0]  peek_code;
  logic [11:0]  code_match;
  logic [11:0]  escape_equal;
  logic [11:0]  code_select;
  logic         code_escape;
  logic         code_miss;
  logic [4:0]   code_shift;

  assign peek_code = head_q[31:20];

  for (genvar l = 1; l <= 12; l++) begin : g_length
    logic [11:0] value;
    logic [12:0] first;
    logic [6:0]  count;
    logic [13:0] limit;

    assign value = peek_code >> (12 - l);
    assign first = code_first[13 * (l - 1) +: 13];
    assign count = code_count[7 * (l - 1) +: 7];
    assign limit = {1'b0, first} + {7'b0, count};

    assign code_match[l - 1]   = ({1'b0, value} >= first) && ({2'b0, value} < limit);
    assign escape_equal[l - 1] = (escape_length == 4'(l)) && (value[l - 1:0] == escape_code[l - 1:0]);
  end

  always_comb begin
    logic seen;

    seen        = 1'b0;
    code_select = '0;
    for (int l = 0; l < 12; l++) begin
      code_select[l] = code_match[l] && !seen;
      seen           = seen || code_match[l];
    end
  end

  assign code_escape = |(code_select & escape_equal);
  assign code_miss   = ~|code_match;

  always_comb begin
    code_shift = '0;
    for (int l = 0; l < 12; l++) begin
      if (code_select[l]) begin
        code_shift = 5'(l + 1);
      end
    end
    if (code_escape) begin
      code_shift = code_shift + 5'd12;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  // The 64-bit window is the held head and the next 32 bits taken from the
  // two oldest prefetch words at the read offset.
  logic [255:0] word_pair;
  logic [31:0]  fresh_bits;
  logic [63:0]  window;
  logic [31:0]  head_shifted;
  logic [4:0]   shift;

  assign word_pair  = {word_q[0], word_q[1]};
  assign fresh_bits = word_pair[8'd255 - {1'b0, read_offset_q} -: 32];
  assign window     = {head_q, fresh_bits};

  assign shift        = (state_q == STATE_TREE) ? tree_length : code_shift;
  assign head_shifted = window[6'd63 - {1'b0, shift} -: 32];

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
  logic [3:0]   pending_first;
  logic [3:0]   map_first;
  logic         lookup_group_done;

  // Head loads from the fresh bits when a tile starts
  assign head_load = (state_q == STATE_LOAD) || (state_q == STATE_DECODE && switch_q);
  assign decoding  = (state_q == STATE_DECODE);

  assign group_last = (residual_q == 3'd7);
  assign tile_last  = group_last && (pending_q == '0);

  // Tile ends that were not foreseen one cycle ahead
  assign tile_end = (state_q == STATE_TREE && tree_map == '0)
                 || (decoding && tile_last && !switch_q);

  // The read side moves to the waiting tile one cycle before the last
  // residual, so that the next tile's head loads in the last residual's cycle.
  assign switch_predict = decoding && !switch_q && (residual_q == 3'd6) && (pending_q == '0)
                       && next_valid_q;

  assign switch_read = next_valid_q
                    && (switch_predict || tile_end || state_q == STATE_IDLE);

  // Words the fresh bits need
  assign need_head_word   = read_index_q < read_words_q;
  assign need_second_word = (read_offset_q > 7'd96) && ({1'b0, read_index_q} + 6'd1 < {1'b0, read_words_q});
  assign have_head_word   = (word_count_q != 2'd0) && (word_tag_q[0] == read_tag_q);
  assign have_second_word = (word_count_q >= 2'd2) && (word_tag_q[1] == read_tag_q);
  assign fresh_ready      = (!need_head_word || have_head_word) && (!need_second_word || have_second_word);

  // A full group or a finished tile waits for its register
  assign lookup_group_done = lookup_valid_q && lookup_residual_q && (lookup_position_q == 3'd7);
  assign write_wait        = lookup_group_done && write_valid_q;
  assign done_wait         = lookup_valid_q && lookup_end_q && done_valid_q;

  assign advance = !stall && !write_wait && !done_wait
                && ((state_q == STATE_IDLE) || fresh_ready);

  // Read offset
  always_comb begin
    if (head_load) begin
      offset_sum = {1'b0, read_offset_q} + 8'd32;
    end else if (state_q == STATE_TREE || decoding) begin
      offset_sum = {1'b0, read_offset_q} + {3'b0, shift};
    end else begin
      offset_sum = {1'b0, read_offset_q};
    end
  end

  assign offset_carry = offset_sum[7];

  // Next coded group
  always_comb begin
    pending_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (pending_q[g]) begin
        pending_first = 4'(g);
      end
    end
  end

  always_comb begin
    map_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (tree_map[g]) begin
        map_first = 4'(g);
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
      end else if (tile_end) begin
        read_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (switch_read) begin
        read_first_word_q <= next_word_q;
        read_offset_q     <= next_offset_q;
        read_index_q      <= '0;
        read_words_q      <= next_words_q;
        read_length_q     <= next_length_q;
        read_slot_q       <= next_slot_q;
      end else begin
        read_offset_q <= offset_sum[6:0];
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
          if (tree_map != '0) begin
            state_q <= STATE_DECODE;
          end else if (switch_read) begin
            state_q <= STATE_LOAD;
          end else begin
            state_q <= STATE_IDLE;
          end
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
        head_q      <= fresh_bits;
        remaining_q <= read_length_q;
        slot_q      <= read_slot_q;
      end else if (state_q == STATE_TREE || decoding) begin
        head_q      <= head_shifted;
        remaining_q <= remaining_q - {7'b0, shift};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (state_q == STATE_TREE) begin
        map_q      <= tree_map;
        pending_q  <= tree_map & ~(16'd1 << map_first);
        group_q    <= map_first;
        residual_q <= '0;
      end else if (decoding) begin
        residual_q <= residual_q + 3'd1;
        if (group_last) begin
          pending_q <= pending_q & ~(16'd1 << pending_first);
          group_q   <= pending_first;
        end
      end
    end
  end

  // ==========================================================================
  // Prefetch words
  // ==========================================================================

  // A tile switch drops every word of the old tile, and a capture of an old
  // word that was already in flight is dropped on arrival.
  logic [1:0]   read_tag_next;
  logic [1:0]   old_words;
  logic [1:0]   pop_count;
  logic [1:0]   kept_count;
  logic         capture_keep;
  logic [127:0] capture_data;

  assign read_tag_next = (advance && switch_read) ? read_tag_q + 2'd1 : read_tag_q;

  always_comb begin
    old_words = '0;
    if (word_count_q != 2'd0 && word_tag_q[0] == read_tag_q) begin
      old_words = 2'd1;
      if (word_count_q >= 2'd2 && word_tag_q[1] == read_tag_q) begin
        old_words = 2'd2;
        if (word_count_q == 2'd3 && word_tag_q[2] == read_tag_q) begin
          old_words = 2'd3;
        end
      end
    end
  end

  always_comb begin
    pop_count = '0;
    if (advance) begin
      if (switch_read) begin
        pop_count = old_words;
      end else if (offset_carry && need_head_word) begin
        pop_count = 2'd1;
      end
    end
  end

  assign kept_count   = word_count_q - pop_count;
  assign capture_keep = capture_q && !stall
                     && (capture_tag_q == read_tag_next || capture_tag_q == read_tag_next + 2'd1);
  assign capture_data = bits_read_data[capture_bank_q];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_count_q <= '0;
    end else if (!stall) begin
      word_count_q <= kept_count + 2'(capture_keep);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int e = 0; e < 3; e++) begin
        if (capture_keep && 2'(e) == kept_count) begin
          word_q[e]     <= capture_data;
          word_tag_q[e] <= capture_tag_q;
        end else if (pop_count != 2'd0 && e + int'(pop_count) < 3) begin
          word_q[e]     <= word_q[e + int'(pop_count)];
          word_tag_q[e] <= word_tag_q[e + int'(pop_count)];
        end
      end
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // Words are fetched in stream order, the tile in decode first and then the
  // waiting tile, as far as the three prefetch words allow.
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
  assign fetch_occupancy = 3'(word_count_q) - 3'((advance && switch_read) ? old_words : 2'd0)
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
        fetch_request_q <= (next_words_q != '0) && (fetch_occupancy < 3'd3);
      end else begin
        fetch_left_q    <= fetch_left_next;
        fetch_request_q <= (fetch_left_next != '0) && (fetch_occupancy < 3'd3);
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
      lookup_residual_q  <= decoding;
      lookup_end_q       <= tile_end || (decoding && switch_q);
      lookup_miss_q      <= decoding && code_miss;
      lookup_shift_q     <= shift;
      lookup_remaining_q <= remaining_q;
      lookup_peek_q      <= head_q[31:8];
      lookup_select_q    <= code_select;
      lookup_escape_q    <= code_escape;
      lookup_position_q  <= residual_q;
      lookup_group_q     <= group_q;
      lookup_slot_q      <= slot_q;
    end
  end

  // Symbol index, kept to six bits since indices past 63 wrap
  logic [5:0]   value_low;
  logic [5:0]   first_low;
  logic [5:0]   base_low;
  logic [5:0]   symbol_index;
  logic [11:0]  symbol_value;
  logic [11:0]  raw_value;
  logic [11:0]  residual_value;
  logic         entry_bad;
  logic         tile_bad;

  always_comb begin
    value_low = '0;
    first_low = '0;
    base_low  = '0;
    for (int l = 1; l <= 12; l++) begin
      if (lookup_select_q[l - 1]) begin
        value_low = value_low | 6'(lookup_peek_q[23:12] >> (12 - l));
        first_low = first_low | code_first[13 * (l - 1) +: 6];
        base_low  = base_low  | code_index[7 * (l - 1) +: 6];
      end
    end
  end

  assign symbol_index   = value_low - first_low + base_low;
  assign symbol_value   = symbols[12 * symbol_index +: 12];
  assign residual_value = lookup_escape_q ? raw_value : symbol_value;

  // Raw bits follow the escape code word
  always_comb begin
    raw_value = '0;
    for (int l = 1; l <= 12; l++) begin
      if (escape_length == 4'(l)) begin
        raw_value = lookup_peek_q[23 - l -: 12];
      end
    end
  end

  // Overrun of the tile length shows one cycle after its code
  assign entry_bad = lookup_miss_q || ({7'b0, lookup_shift_q} > lookup_remaining_q);
  assign tile_bad  = tile_bad_q || entry_bad;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tile_bad_q <= 1'b0;
    end else if (advance && lookup_valid_q) begin
      tile_bad_q <= tile_bad && !lookup_end_q;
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
      done_map_q  <= tile_bad ? '0 : map_q;
    end
  end

endmodule
