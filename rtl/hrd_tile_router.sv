// ============================================================================
// hrd_tile_router.sv : bitstream port, tile index and tile dispatch
// ============================================================================

module hrd_tile_router #(
  parameter int LANES = 6
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     stall,
  input  logic                     stall_west,

  // ---------------------------------------------------------------- pass control
  input  logic                     commit_taken,
  input  logic [7:0]               width_beats,
  input  logic [10:0]              height,

  // ---------------------------------------------------------------- bitstream port
  input  logic [127:0]             s_bits_tdata,
  input  logic                     s_bits_tvalid,
  input  logic                     s_bits_tlast,
  input  logic                     s_bits_tuser,
  output logic                     s_bits_tready,

  // ---------------------------------------------------------------- tile index memory
  output logic                     index_ram_enable,
  output logic                     index_ram_write,
  output logic [7:0]               index_ram_address,
  output logic [31:0]              index_ram_write_data,
  input  logic [31:0]              index_ram_read_data,

  // ---------------------------------------------------------------- bitstream buffer
  output logic                     bits_ram_enable     [2],
  output logic                     bits_ram_write      [2],
  output logic [7:0]               bits_ram_address    [2],
  output logic [127:0]             bits_ram_write_data [2],

  // ---------------------------------------------------------------- lanes
  output logic [LANES-1:0]         tile_valid,
  input  logic [LANES-1:0]         tile_ready,
  output logic [15:0]              tile_word,
  output logic [6:0]               tile_offset,
  output logic [11:0]              tile_length,
  output logic [4:0]               tile_words,
  output logic [4:0]               tile_slot,
  input  logic [LANES-1:0]         lane_holding,
  input  logic [LANES-1:0][15:0]   lane_first_word,
  input  logic [LANES-1:0]         fetch_request,
  input  logic [LANES-1:0][8:0]    fetch_address,
  output logic [LANES-1:0]         fetch_grant,
  input  logic [LANES-1:0]         lane_malformed,

  // ---------------------------------------------------------------- residual store
  output logic                     null_request,
  output logic [4:0]               null_slot,
  input  logic                     null_grant,
  input  logic                     slot_release,

  // ---------------------------------------------------------------- sticky errors
  output logic [3:0]               bits_errors
);

  localparam logic [1:0] PORT_DISCARD = 2'd0;
  localparam logic [1:0] PORT_WAIT    = 2'd1;
  localparam logic [1:0] PORT_PASS    = 2'd2;
  localparam logic [1:0] PORT_IDLE    = 2'd3;

  localparam int ERROR_MALFORMED = 0;
  localparam int ERROR_TRUNCATED = 1;
  localparam int ERROR_FRAMING   = 2;
  localparam int ERROR_DISCARDED = 3;

  localparam logic [15:0] MAX_TILE_BITS = 16'd3103;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // ==========================================================================
  // Pass geometry
  // ==========================================================================

  // T = ceil(3 WB / 8) tiles and ceil(T / 4) index beats per row
  logic [5:0]   tiles_q;
  logic [3:0]   index_beats_q;
  logic [5:0]   tiles_next;

  assign tiles_next = 6'((10'(width_beats) * 10'd3 + 10'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!stall && commit_taken) begin
      tiles_q       <= tiles_next;
      index_beats_q <= 4'((7'(tiles_next) + 7'd3) >> 2);
    end
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  logic [1:0]   port_state_q;
  logic         ready_q;
  logic         accept;
  logic [10:0]  port_row_q;
  logic         port_in_data_q;
  logic [3:0]   port_index_left_q;
  logic [14:0]  port_data_left_q;
  logic         await_length_q;
  logic         stream_ended_q;
  logic [3:0]   errors_q;
  logic         null_malformed;

  // Port register, its spare, parsed beat and the beat held for its memory
  logic         input_valid_q;
  logic [127:0] input_data_q;
  logic         input_index_q;
  logic         input_row_end_q;
  logic         input_tlast_q;
  logic [3:0]   input_number_q;
  logic [3:0]   input_mask_q;
  logic         spare_valid_q;
  logic [127:0] spare_data_q;
  logic         spare_index_q;
  logic         spare_row_end_q;
  logic         spare_tlast_q;
  logic [3:0]   spare_number_q;
  logic [3:0]   spare_mask_q;
  logic [127:0] feed_data;
  logic         feed_index;
  logic         feed_row_end;
  logic         feed_tlast;
  logic [3:0]   feed_number;
  logic [3:0]   feed_mask;
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic         beat_index_q;
  logic         beat_row_end_q;
  logic         beat_tlast_q;
  logic [3:0]   beat_number_q;
  logic [3:0]   beat_mask_q;
  logic         hold_valid_q;
  logic         hold_index_q;
  logic         hold_row_end_q;
  logic [127:0] hold_data_q;
  logic [15:0]  hold_base_q;
  logic [2:0]   hold_count_q;
  logic [5:0]   hold_entry_q;

  assign s_bits_tready = ready_q && !stall_west && !reset_q;
  assign accept        = s_bits_tvalid && s_bits_tready;

  // Beat in the pass, as the counters see it before this beat. The first
  // beat of a pass starts with the counters of row 0.
  logic         pass_beat;
  logic         first_beat;
  logic         beat_last_index;
  logic         beat_last_data;
  logic         beat_pass_end;
  logic [3:0]   beat_number;

  assign first_beat      = (port_state_q == PORT_WAIT);
  assign pass_beat       = (port_state_q == PORT_PASS) || (first_beat && s_bits_tuser);
  assign beat_last_index = first_beat ? (index_beats_q == 4'd1)
                                      : (!port_in_data_q && port_index_left_q == 4'd1);
  assign beat_last_data  = !first_beat && port_in_data_q && (port_data_left_q == 15'd1);
  assign beat_pass_end   = beat_last_data && (port_row_q == height - 11'd1);
  assign beat_number     = first_beat ? 4'd0 : index_beats_q - port_index_left_q;

  // Index of a row. The parsed beat's lengths are summed among themselves,
  // the row's running sum is added as its entries are written, and the
  // row's total is registered before the port reads its data beat count.
  logic [21:0]  parse_sum_q;
  logic [15:0]  parse_base;
  logic [15:0]  parse_lengths [4];
  logic [17:0]  parse_partial [4];
  logic [15:0]  feed_lengths  [4];
  logic [16:0]  beat_pair_q   [2];
  logic [2:0]   parse_count;
  logic         sum_valid_q;
  logic         sum_restart_q;
  logic         sum_row_end_q;
  logic [17:0]  sum_beat_q;
  logic         total_valid_q;
  logic         total_tlast_q;
  logic [14:0]  row_beats;

  assign parse_base = (beat_number_q == 4'd0) ? 16'd0 : parse_sum_q[15:0];

  always_comb begin
    parse_count = '0;
    for (int j = 0; j < 4; j++) begin
      parse_lengths[j] = beat_mask_q[j] ? beat_data_q[32 * j +: 16] : 16'd0;
      parse_count      = parse_count + 3'(beat_mask_q[j]);
    end
    parse_partial[0] = 18'(parse_lengths[0]);
    parse_partial[1] = 18'(beat_pair_q[0]);
    parse_partial[2] = 18'(beat_pair_q[0]) + 18'(parse_lengths[2]);
    parse_partial[3] = 18'(beat_pair_q[0]) + 18'(beat_pair_q[1]);
  end

  // Pairs of lengths are summed a stage earlier, as the beat moves up
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      feed_lengths[j] = feed_mask[j] ? feed_data[32 * j +: 16] : 16'd0;
    end
  end

  assign row_beats = 15'((parse_sum_q + 22'd127) >> 7);

  // Length of a row known, after its last index beat
  logic         length_known;
  logic         length_pass_end;

  assign length_known    = await_length_q && total_valid_q;
  assign length_pass_end = (row_beats == '0) && (port_row_q == height - 11'd1);

  // End of the pass's stream
  logic         stream_end;
  logic         truncate;
  logic         framing;

  always_comb begin
    stream_end = 1'b0;
    truncate   = 1'b0;
    framing    = 1'b0;
    if (length_known) begin
      if (length_pass_end) begin
        stream_end = 1'b1;
        framing    = !total_tlast_q;
      end else if (total_tlast_q) begin
        stream_end = 1'b1;
        truncate   = 1'b1;
      end
    end else if (accept && pass_beat && !beat_last_index) begin
      if (beat_pass_end) begin
        stream_end = 1'b1;
        framing    = !s_bits_tlast;
      end else if (s_bits_tlast) begin
        stream_end = 1'b1;
        truncate   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_state_q   <= PORT_DISCARD;
      await_length_q <= 1'b0;
      stream_ended_q <= 1'b0;
    end else if (!stall) begin
      if (commit_taken) begin
        port_state_q   <= PORT_WAIT;
        await_length_q <= 1'b0;
        stream_ended_q <= 1'b0;
      end else begin
        if (stream_end) begin
          port_state_q   <= PORT_IDLE;
          stream_ended_q <= 1'b1;
        end else if (accept && pass_beat) begin
          port_state_q <= PORT_PASS;
        end
        if (accept && pass_beat && beat_last_index) begin
          await_length_q <= 1'b1;
        end else if (length_known) begin
          await_length_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (length_known) begin
        if (row_beats == '0) begin
          port_row_q        <= port_row_q + 11'd1;
          port_index_left_q <= index_beats_q;
        end else begin
          port_in_data_q   <= 1'b1;
          port_data_left_q <= row_beats;
        end
      end else if (accept && pass_beat) begin
        if (port_state_q == PORT_WAIT) begin
          port_row_q        <= '0;
          port_in_data_q    <= 1'b0;
          port_index_left_q <= index_beats_q - 4'd1;
        end else if (port_in_data_q) begin
          port_data_left_q <= port_data_left_q - 15'd1;
          if (beat_last_data) begin
            port_row_q        <= port_row_q + 11'd1;
            port_in_data_q    <= 1'b0;
            port_index_left_q <= index_beats_q;
          end
        end else begin
          port_index_left_q <= port_index_left_q - 4'd1;
        end
      end
    end
  end

  // A beat spends a cycle in each of the port, parsed and held registers, so
  // a registered ready needs a fourth place, the spare, to keep the port at
  // one beat per cycle. The spare holds a beat from the port register only
  // while the parsed register cannot take it, and passes it on first.
  logic         input_leave;
  logic         beat_free;
  logic         beat_leave;
  logic         hold_leave;
  logic [2:0]   occupancy_next;

  assign occupancy_next = 3'(spare_valid_q) + 3'(input_valid_q) + 3'(beat_valid_q) + 3'(hold_valid_q)
                        + 3'(accept && pass_beat) - 3'(hold_leave);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
    end else if (!stall) begin
      if (commit_taken) begin
        ready_q <= 1'b1;
      end else begin
        case (port_state_q)
          PORT_DISCARD: ready_q <= 1'b1;
          PORT_IDLE:    ready_q <= 1'b0;
          default: begin
            ready_q <= !stream_end && (occupancy_next <= 3'd3)
                    && !(accept && pass_beat && beat_last_index)
                    && !(await_length_q && !length_known);
          end
        endcase
      end
    end
  end

  // Sticky errors
  always_ff @(posedge clk) begin
    if (reset_q) begin
      errors_q <= '0;
    end else if (!stall) begin
      if (accept && (port_state_q == PORT_DISCARD || (port_state_q == PORT_WAIT && !s_bits_tuser))) begin
        errors_q[ERROR_DISCARDED] <= 1'b1;
      end
      if (framing || (accept && port_state_q == PORT_PASS && s_bits_tuser)) begin
        errors_q[ERROR_FRAMING] <= 1'b1;
      end
      if (truncate) begin
        errors_q[ERROR_TRUNCATED] <= 1'b1;
      end
      if (|lane_malformed || null_malformed) begin
        errors_q[ERROR_MALFORMED] <= 1'b1;
      end
    end
  end

  assign bits_errors = errors_q;

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      input_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      beat_valid_q  <= 1'b0;
    end else if (!stall) begin
      if (accept && pass_beat) begin
        input_valid_q <= 1'b1;
      end else if (input_leave) begin
        input_valid_q <= 1'b0;
      end
      if (beat_free) begin
        spare_valid_q <= spare_valid_q && input_valid_q;
        beat_valid_q  <= spare_valid_q || input_valid_q;
      end else begin
        spare_valid_q <= spare_valid_q || input_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && accept && pass_beat) begin
      input_data_q    <= s_bits_tdata;
      input_index_q   <= first_beat || !port_in_data_q;
      input_row_end_q <= beat_last_index;
      input_tlast_q   <= s_bits_tlast;
      input_number_q  <= beat_number;
      for (int j = 0; j < 4; j++) begin
        input_mask_q[j] <= {beat_number, 2'(j)} < tiles_q;
      end
    end
  end

  // The port register moves on whenever the spare is empty or leaves. A beat
  // is taken only while at most three of the four places are held, so the
  // port register is then always free or leaving.
  assign beat_free   = !beat_valid_q || beat_leave;
  assign input_leave = input_valid_q && (!spare_valid_q || beat_free) && !stall;

  always_ff @(posedge clk) begin
    if (input_leave) begin
      spare_data_q    <= input_data_q;
      spare_index_q   <= input_index_q;
      spare_row_end_q <= input_row_end_q;
      spare_tlast_q   <= input_tlast_q;
      spare_number_q  <= input_number_q;
      spare_mask_q    <= input_mask_q;
    end
  end

  // The parsed beat takes the spare's beat first
  assign feed_data    = spare_valid_q ? spare_data_q : input_data_q;
  assign feed_index   = spare_valid_q ? spare_index_q : input_index_q;
  assign feed_row_end = spare_valid_q ? spare_row_end_q : input_row_end_q;
  assign feed_tlast   = spare_valid_q ? spare_tlast_q : input_tlast_q;
  assign feed_number  = spare_valid_q ? spare_number_q : input_number_q;
  assign feed_mask    = spare_valid_q ? spare_mask_q : input_mask_q;

  always_ff @(posedge clk) begin
    if (!stall && beat_free && (spare_valid_q || input_valid_q)) begin
      beat_data_q    <= feed_data;
      beat_index_q   <= feed_index;
      beat_row_end_q <= feed_row_end;
      beat_tlast_q   <= feed_tlast;
      beat_number_q  <= feed_number;
      beat_mask_q    <= feed_mask;
      beat_pair_q[0] <= 17'(feed_lengths[0]) + 17'(feed_lengths[1]);
      beat_pair_q[1] <= 17'(feed_lengths[2]) + 17'(feed_lengths[3]);
    end
  end

  // Parsed beat to the held beat
  assign beat_leave = beat_valid_q && (!hold_valid_q || hold_leave) && !stall;

  // The running sum takes a beat's total one cycle after the beat leaves.
  // The next index beat of the row leaves at least four cycles later, since
  // a beat that is not the row's last writes four entries.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sum_valid_q   <= 1'b0;
      total_valid_q <= 1'b0;
    end else if (!stall) begin
      sum_valid_q   <= beat_leave && beat_index_q;
      total_valid_q <= sum_valid_q && sum_row_end_q;
    end
  end

  // Running sum in two halves, the upper half formed for both carries
  logic [21:0]  sum_base;
  logic [11:0]  sum_low;
  logic [10:0]  sum_high;
  logic [10:0]  sum_high_carry;

  always_ff @(posedge clk) begin
    if (beat_leave && beat_index_q) begin
      sum_beat_q    <= parse_partial[3];
      sum_restart_q <= (beat_number_q == 4'd0);
      sum_row_end_q <= beat_row_end_q;
    end
    if (!stall && sum_valid_q) begin
      parse_sum_q <= {sum_low[11] ? sum_high_carry : sum_high, sum_low[10:0]};
    end
  end

  assign sum_base       = sum_restart_q ? 22'd0 : parse_sum_q;
  assign sum_low        = {1'b0, sum_base[10:0]} + {1'b0, sum_beat_q[10:0]};
  assign sum_high       = sum_base[21:11] + 11'(sum_beat_q[17:11]);
  assign sum_high_carry = sum_base[21:11] + 11'(sum_beat_q[17:11]) + 11'd1;

  always_ff @(posedge clk) begin
    if (beat_leave) begin
      total_tlast_q <= beat_tlast_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      hold_valid_q <= 1'b0;
    end else if (!stall) begin
      if (beat_leave) begin
        hold_valid_q <= 1'b1;
      end else if (hold_leave) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Index and bitstream writes
  // ==========================================================================

  logic [15:0]  write_count_q;
  logic [10:0]  rows_indexed_q;
  logic [10:0]  disp_row_q;
  logic         index_read_want;
  logic         index_read;
  logic         index_write_want;
  logic         index_write;
  logic         index_room;
  logic         bits_room_q;
  logic         bits_write_want;
  logic         bits_write;
  logic [2:0]   hold_count_left;

  // The stall gates only the enables, never the memory controls
  assign index_room       = (rows_indexed_q - disp_row_q) < 11'd4;
  assign index_write_want = hold_valid_q && hold_index_q && !index_read_want && index_room;
  assign index_write      = !stall && index_write_want;
  assign bits_write_want  = hold_valid_q && !hold_index_q && bits_room_q;
  assign bits_write       = !stall && bits_write_want;
  assign hold_count_left = hold_count_q - 3'd1;
  assign hold_leave      = index_write ? (hold_count_left == '0) : bits_write;

  // An index beat is held as the sums of its own lengths. Entry 4m + j + 1
  // of the row, its start offset S[4m + j + 1], is the row's running sum
  // plus sum j. S[0] is zero and never written.
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (beat_leave) begin
        hold_index_q   <= beat_index_q;
        hold_row_end_q <= beat_row_end_q;
        hold_count_q   <= parse_count;
        hold_entry_q   <= {beat_number_q, 2'b01};
        hold_base_q    <= parse_base;
        if (beat_index_q) begin
          hold_data_q <= {56'b0, parse_partial[3], parse_partial[2], parse_partial[1], parse_partial[0]};
        end else begin
          hold_data_q <= beat_data_q;
        end
      end else if (index_write) begin
        hold_count_q <= hold_count_left;
        hold_entry_q <= hold_entry_q + 6'd1;
        hold_data_q  <= {18'b0, hold_data_q[127:18]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (commit_taken) begin
        write_count_q  <= '0;
        rows_indexed_q <= '0;
      end else begin
        if (bits_write) begin
          write_count_q <= write_count_q + 16'd1;
        end
        if (index_write && hold_count_left == '0 && hold_row_end_q) begin
          rows_indexed_q <= rows_indexed_q + 11'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Lane reads
  // ==========================================================================

  // The writer comes before the reads, and the lowest lane reads first on
  // each bank. Words go to the banks in turn, so the writer takes each bank
  // at most every other cycle. A lane that loses keeps its request, and its
  // four prefetch words cover the wait.
  logic             bank_write   [2];
  logic [LANES-1:0] bank_request [2];
  logic [LANES-1:0] bank_choice  [2];
  logic [LANES-1:0] read_choice;

  for (genvar b = 0; b < 2; b++) begin : g_read_bank
    logic [7:0] read_address;
    logic       read_busy;

    assign bank_write[b] = bits_write_want && (write_count_q[0] == 1'(b));

    for (genvar i = 0; i < LANES; i++) begin : g_request
      assign bank_request[b][i] = fetch_request[i] && (fetch_address[i][0] == 1'(b)) && !bank_write[b];
    end

    assign bank_choice[b] = bank_request[b] & (~bank_request[b] + LANES'(1));
    assign read_busy      = |bank_request[b];

    always_comb begin
      read_address = '0;
      for (int i = 0; i < LANES; i++) begin
        if (bank_choice[b][i]) begin
          read_address = read_address | 8'(fetch_address[i] >> 1);
        end
      end
    end

    assign bits_ram_enable[b]     = !stall && (bank_write[b] || read_busy);
    assign bits_ram_write[b]      = bank_write[b];
    assign bits_ram_address[b]    = bank_write[b] ? write_count_q[8:1] : read_address;
    assign bits_ram_write_data[b] = hold_data_q;
  end

  assign read_choice = bank_choice[0] | bank_choice[1];
  assign fetch_grant = stall ? '0 : read_choice;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // Tiles leave in order. Each reads its end offset, entry k + 1 of its row,
  // and then waits for its words, its slot and a lane. A tile with a length
  // over the limit, or with words that will never come, is completed here
  // with an empty map.
  localparam logic [2:0] DISPATCH_READ  = 3'd0;
  localparam logic [2:0] DISPATCH_WAIT  = 3'd1;
  localparam logic [2:0] DISPATCH_SIZE  = 3'd2;
  localparam logic [2:0] DISPATCH_READY = 3'd3;
  localparam logic [2:0] DISPATCH_DONE  = 3'd4;
  localparam logic [2:0] DISPATCH_END   = 3'd5;

  logic [2:0]   disp_phase_q;
  logic [5:0]   disp_tile_q;
  logic [22:0]  disp_position_q;
  logic [15:0]  disp_start_q;
  logic [15:0]  disp_end_q;
  logic [4:0]   disp_slot_q;
  logic [5:0]   slots_used_q;
  logic         null_request_q;
  logic [4:0]   null_slot_q;

  logic         stream_done;
  logic         row_indexed;
  logic [11:0]  tile_length_q;
  logic [22:0]  tile_end_q;
  logic [15:0]  tile_end_word_q;
  logic         tile_overlong_q;
  logic [4:0]   tile_words_q;
  logic [15:0]  tile_bits_q;
  logic         tile_end_partial;
  logic [15:0]  tile_word_distance;
  logic         tile_checked_q;
  logic         tile_received_q;
  logic         stream_done_q;
  logic         tile_null;
  logic         tile_normal;
  logic         slot_free;
  logic         null_free;
  logic         dispatch;
  logic         dispatch_null;
  logic         last_tile_of_row;
  logic         last_tile_of_pass;

  assign stream_done  = stream_ended_q && !spare_valid_q && !input_valid_q && !beat_valid_q && !hold_valid_q;
  assign row_indexed  = (rows_indexed_q != disp_row_q);
  assign index_read_want = (disp_phase_q == DISPATCH_READ) && row_indexed;
  assign index_read      = !stall && index_read_want;

  // A tile is sized over two cycles, its length first and then its end
  always_ff @(posedge clk) begin
    if (!stall && disp_phase_q == DISPATCH_SIZE) begin
      tile_bits_q <= disp_end_q - disp_start_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && disp_phase_q == DISPATCH_END) begin
      tile_length_q   <= tile_bits_q[11:0];
      tile_end_q      <= disp_position_q + 23'(tile_bits_q);
      tile_overlong_q <= (tile_bits_q == '0) || (tile_bits_q > MAX_TILE_BITS);
      tile_words_q    <= 5'((12'(disp_position_q[6:0]) + tile_bits_q[11:0] - 12'd1) >> 7) + 5'd1;
    end
  end

  // Whether a ready tile's words are all written is registered, together
  // with the end of the stream that it is weighed against, so the word
  // compare stays out of the dispatch decision. The pair and the end word
  // are first valid in the second cycle of the ready phase.
  assign tile_end_partial   = (tile_end_q[6:0] != '0);
  assign tile_word_distance = write_count_q - tile_end_q[22:7];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tile_checked_q <= 1'b0;
    end else if (!stall) begin
      tile_checked_q <= (disp_phase_q == DISPATCH_READY) && !dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && disp_phase_q == DISPATCH_READY) begin
      tile_end_word_q <= tile_end_q[22:7] + 16'(tile_end_partial);
      tile_received_q <= !tile_word_distance[15] && (!tile_end_partial || tile_word_distance != '0);
      stream_done_q   <= stream_done;
    end
  end

  // A row whose index never came gives null tiles without a read
  assign tile_null   = (tile_checked_q && ((tile_received_q && tile_overlong_q) || (!tile_received_q && stream_done_q)))
                    || (disp_phase_q == DISPATCH_READ && !row_indexed && stream_done);
  assign tile_normal = tile_checked_q && tile_received_q && !tile_overlong_q;

  assign slot_free     = slots_used_q < 6'd32;
  assign null_free     = !null_request_q || null_grant;
  assign dispatch_null = !stall && tile_null && slot_free && null_free;

  // Idle lanes first, then lanes with a free waiting place
  logic [LANES-1:0] lane_choice;
  logic             lane_found;

  always_comb begin
    lane_choice = '0;
    lane_found  = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (tile_ready[i]) begin
        lane_choice    = '0;
        lane_choice[i] = 1'b1;
        lane_found     = 1'b1;
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (tile_ready[i] && !lane_holding[i]) begin
        lane_choice    = '0;
        lane_choice[i] = 1'b1;
      end
    end
  end

  assign dispatch   = !stall && ((tile_normal && slot_free && lane_found) || dispatch_null);
  assign tile_valid = (!stall && tile_normal && slot_free) ? lane_choice : '0;


  assign tile_word   = disp_position_q[22:7];
  assign tile_offset = disp_position_q[6:0];
  assign tile_length = tile_length_q;
  assign tile_words  = tile_words_q;
  assign tile_slot   = disp_slot_q;

  assign last_tile_of_row  = (disp_tile_q == tiles_q - 6'd1);
  assign last_tile_of_pass = last_tile_of_row && (disp_row_q == height - 11'd1);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      disp_phase_q <= DISPATCH_DONE;
    end else if (!stall) begin
      if (commit_taken) begin
        disp_phase_q <= DISPATCH_READ;
      end else begin
        case (disp_phase_q)
          DISPATCH_READ: begin
            if (index_read) begin
              disp_phase_q <= DISPATCH_WAIT;
            end else if (dispatch && last_tile_of_pass) begin
              disp_phase_q <= DISPATCH_DONE;
            end
          end
          DISPATCH_WAIT: begin
            disp_phase_q <= DISPATCH_SIZE;
          end
          DISPATCH_SIZE: begin
            disp_phase_q <= DISPATCH_END;
          end
          DISPATCH_END: begin
            disp_phase_q <= DISPATCH_READY;
          end
          DISPATCH_READY: begin
            if (dispatch) begin
              disp_phase_q <= last_tile_of_pass ? DISPATCH_DONE : DISPATCH_READ;
            end
          end
          default: begin
            disp_phase_q <= DISPATCH_DONE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (commit_taken) begin
        disp_row_q      <= '0;
        disp_tile_q     <= '0;
        disp_position_q <= '0;
        disp_start_q    <= '0;
        disp_slot_q     <= '0;
      end else begin
        if (disp_phase_q == DISPATCH_WAIT) begin
          disp_end_q <= index_ram_read_data[15:0];
        end
        if (dispatch) begin
          disp_slot_q <= disp_slot_q + 5'd1;
          if (last_tile_of_row) begin
            disp_row_q      <= disp_row_q + 11'd1;
            disp_tile_q     <= '0;
            disp_start_q    <= '0;
            disp_position_q <= {tile_end_word_q, 7'b0};
          end else begin
            disp_tile_q     <= disp_tile_q + 6'd1;
            disp_start_q    <= disp_end_q;
            disp_position_q <= tile_end_q;
          end
        end
      end
    end
  end

  // Slots in use and completions of null tiles
  always_ff @(posedge clk) begin
    if (reset_q) begin
      slots_used_q   <= '0;
      null_request_q <= 1'b0;
    end else if (!stall) begin
      slots_used_q <= slots_used_q + 6'(dispatch) - 6'(slot_release);
      if (dispatch_null) begin
        null_request_q <= 1'b1;
      end else if (null_grant) begin
        null_request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && dispatch_null) begin
      null_slot_q <= disp_slot_q;
    end
  end

  assign null_malformed = dispatch_null && tile_checked_q && tile_received_q;
  assign null_request   = null_request_q;
  assign null_slot      = null_slot_q;

  // ==========================================================================
  // Index memory
  // ==========================================================================

  assign index_ram_enable     = !stall && (index_read_want || index_write_want);
  assign index_ram_write      = !index_read_want;
  assign index_ram_address    = index_read_want ? {disp_row_q[1:0], disp_tile_q + 6'd1}
                                                : {rows_indexed_q[1:0], hold_entry_q};
  assign index_ram_write_data = {16'b0, hold_base_q + hold_data_q[15:0]};

  // Entries hold 16-bit offsets
  logic [15:0]  unused_index_bits;

  assign unused_index_bits = index_ram_read_data[31:16];

  // ==========================================================================
  // Buffer room
  // ==========================================================================

  // A word may be written when it overwrites nothing that a lane or the next
  // tile to leave still needs. Word counts wrap, and a start word ahead of
  // the writer allows the write. The check is registered, so it leaves one
  // word of margin for the write of this cycle.
  logic [15:0]  next_start_word;
  logic [LANES:0] room_ok;

  assign next_start_word = (disp_phase_q == DISPATCH_READY && tile_overlong_q) ? tile_end_q[22:7]
                                                                            : disp_position_q[22:7];

  always_comb begin
    logic [15:0] distance;

    for (int i = 0; i < LANES; i++) begin
      distance   = write_count_q - lane_first_word[i];
      room_ok[i] = !lane_holding[i] || distance[15] || (distance < 16'd511);
    end
    distance       = write_count_q - next_start_word;
    room_ok[LANES] = (disp_phase_q == DISPATCH_DONE) || distance[15] || (distance < 16'd511);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bits_room_q <= 1'b0;
    end else if (!stall) begin
      bits_room_q <= &room_ok;
    end
  end

endmodule
