// ============================================================================
// hrd_base_unpack.sv : lower-echelon sample port and input register
// ============================================================================

module hrd_base_unpack (
  input  logic         core_clk,
  input  logic         core_reset_west_q,
  input  logic         stall_west_q,
  input  logic         stall_south_q,

  input  logic [127:0] s_base_tdata,
  input  logic         s_base_tvalid,
  input  logic         s_base_tlast,
  input  logic         s_base_tuser,
  output logic         s_base_tready,

  input  logic         commit_taken,
  input  logic [7:0]   config_width_beats,
  input  logic [10:0]  config_height,
  input  logic         beat_wanted,
  input  logic         pair_shift,

  output logic [119:0] sample_beat_q,
  output logic [19:0]  newest_pair_q,
  output logic         base_accept,
  output logic         base_fill_done,

  output logic         write_request_q,
  output logic [3:0]   write_mask_q,
  output logic [7:0]   write_word_q,
  input  logic         write_grant,

  output logic [1:0]   base_errors
);

  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_reset_west_q;
  end

  logic run;

  assign run = ~stall_south_q;

  // ==========================================================================
  // Port state
  // ==========================================================================

  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] PASS    = 2'd2;
  localparam logic [1:0] IDLE    = 2'd3;

  logic [1:0]  state_q;
  logic [1:0]  state_next;
  logic        ready_q;
  logic        ready_next;
  logic [7:0]  beat_index_q;
  logic [10:0] row_index_q;
  logic        fill_done_q;
  logic        fill_done_next;

  logic        accept;
  logic        take;
  logic        drop;
  logic        row_end;
  logic        pass_end;
  logic        framing_error;

  // The ready register sits at the west edge, so the pin sees one flop and
  // two gates.
  assign s_base_tready = ready_q & ~stall_west_q & ~reset_q;

  assign accept   = s_base_tvalid & s_base_tready;
  assign take     = accept & (state_q == PASS | (state_q == WAIT & s_base_tuser));
  assign drop     = accept & ~take;
  assign row_end  = beat_index_q == config_width_beats - 8'd1;
  assign pass_end = row_end & {1'b0, row_index_q} == {1'b0, config_height} + 12'd1;

  assign framing_error = take & ((s_base_tlast != row_end) | (state_q == PASS & s_base_tuser));

  always_comb begin
    state_next = state_q;
    if (commit_taken) begin
      state_next = WAIT;
    end else if (take && state_q == WAIT) begin
      state_next = PASS;
    end else if (take && pass_end) begin
      state_next = IDLE;
    end
  end

  // Rows 0 and 1 only fill the line buffers and are taken whenever offered.
  // Every later beat waits for the pipeline's request.
  assign fill_done_next = ~commit_taken
                        & (fill_done_q | (take & row_end & row_index_q == 11'd1));

  always_comb begin
    case (state_next)
      DISCARD, WAIT: ready_next = 1'b1;
      PASS:          ready_next = fill_done_next ? beat_wanted & ~take : 1'b1;
      default:       ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      state_q     <= DISCARD;
      ready_q     <= 1'b1;
      fill_done_q <= 1'b0;
    end else if (run) begin
      state_q     <= state_next;
      ready_q     <= ready_next;
      fill_done_q <= fill_done_next;
    end
  end

  // The row count moves only in the pass state, and the first beat of a
  // pass always follows a commit that cleared both counts, so s_base_tuser
  // reaches only the beat count's enable. The next row number is registered
  // a cycle ahead (rows are at least four beats apart), so the port's valid
  // selects between two registers and never enters an incrementer.
  logic [10:0] row_after_q;

  always_ff @(posedge core_clk) begin
    if (run) begin
      row_after_q <= row_index_q + 11'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      beat_index_q <= '0;
      row_index_q  <= '0;
    end else if (run && commit_taken) begin
      beat_index_q <= '0;
      row_index_q  <= '0;
    end else if (run && accept && state_q == PASS) begin
      if (row_end) begin
        beat_index_q <= '0;
        row_index_q  <= row_after_q;
      end else begin
        beat_index_q <= beat_index_q + 8'd1;
      end
    end else if (run && accept && state_q == WAIT && s_base_tuser) begin
      beat_index_q <= 8'd1;
    end
  end

  assign base_accept    = take & fill_done_q;
  assign base_fill_done = fill_done_q;

  // ==========================================================================
  // Input register and line buffer write
  // ==========================================================================

  // Bits 127 to 120 of a sample beat carry no sample
  logic [7:0] unused_tdata;

  assign unused_tdata = s_base_tdata[127:120];

  always_ff @(posedge core_clk) begin
    if (run && take) begin
      sample_beat_q <= s_base_tdata[119:0];
    end
  end

  // A second input register for the vertical pass, which shifts the next
  // lower column pair into its low bits as each pair token moves to E1. The
  // newest row then enters the multiply-add without a pair multiplexer. The
  // top pair is never shifted, so it is read from sample_beat_q rather than
  // held twice.
  logic [4:0][19:0] pair_queue_q;

  always_ff @(posedge core_clk) begin
    if (run && take) begin
      pair_queue_q <= s_base_tdata[99:0];
    end else if (run && pair_shift) begin
      pair_queue_q <= {sample_beat_q[119:100], pair_queue_q[4:1]};
    end
  end

  assign newest_pair_q = pair_queue_q[0];

  // Row i goes to buffer i mod 4. Row 0 also fills buffers 2 and 3, which
  // then stand for rows -2 and -1, so the top edge needs no row clamp.
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      write_request_q <= 1'b0;
    end else if (run && (take || write_grant)) begin
      write_request_q <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (run && take) begin
      write_word_q <= beat_index_q;
      if (row_index_q == '0) begin
        write_mask_q <= 4'b1101;
      end else begin
        write_mask_q <= 4'b0001 << row_index_q[1:0];
      end
    end
  end

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  logic discarded_q;
  logic framing_q;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      discarded_q <= 1'b0;
      framing_q   <= 1'b0;
    end else if (run && (drop || framing_error)) begin
      discarded_q <= discarded_q | drop;
      framing_q   <= framing_q | framing_error;
    end
  end

  assign base_errors = {discarded_q, framing_q};

endmodule
