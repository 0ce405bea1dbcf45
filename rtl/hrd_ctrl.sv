// ============================================================================
// hrd_ctrl.sv : pass sequencer and sample pipeline control
// ============================================================================

module hrd_ctrl (
  input  logic         core_clk,
  input  logic         core_reset_east_q,
  input  logic         stall_east_q,

  input  logic         commit_taken,
  input  logic [7:0]   config_width_beats,
  input  logic [10:0]  config_height,

  input  logic         base_accept,
  input  logic         base_fill_done,
  input  logic         window_valid,
  input  logic         resid_valid,
  input  logic         pass_done,

  output logic         core_idle,
  output logic [15:0]  pass_count,
  output logic         beat_wanted,
  output logic         resid_take,
  output logic         window_read,
  output logic [7:0]   window_word,

  // token entering P
  output logic         advance_p,
  output logic [5:0]   next_pair,
  output logic [3:0]   next_rotation,
  output logic [1:0]   next_pattern,

  // token in P, entering E1
  output logic         advance_e1,
  output logic         pair_shift,
  output logic         p_shift_q,
  output logic         p_edge_left_q,
  output logic         p_edge_right_q,

  // token in E1, entering E2
  output logic         advance_e2,

  // token in E2, entering E3
  output logic         e2_valid_q,
  output logic         e2_odd_q,
  output logic         e2_first_q,
  output logic         e2_last_q,
  output logic         e2_end_q
);

  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_reset_east_q;
  end

  logic run;

  assign run = ~stall_east_q;

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic idle_q;
  logic active_q;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      idle_q   <= 1'b1;
      active_q <= 1'b0;
    end else if (run && (commit_taken || pass_done)) begin
      idle_q   <= ~commit_taken;
      active_q <= commit_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      pass_count <= '0;
    end else if (run && pass_done) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // The packer flags the taken last beat one cycle before idle_q follows
  assign core_idle = idle_q | pass_done;

  // ==========================================================================
  // Token generator
  // ==========================================================================

  // Every sample beat of a row pair issues tokens 0 to 7 (0 to 8 on the last
  // beat). Tokens 0, 1, 2, 4, 5 and 6 load lower column pairs 0 to 5 of the
  // beat into the vertical pass, token 8 repeats the right edge column, and
  // every token but the first of a row is one half-beat of the horizontal
  // pass. The first token of a row only fills the column history, because
  // half-beat 0 already needs columns 0 to 2.
  logic        gen_active_q;
  logic [10:0] gen_row_q;
  logic [7:0]  gen_beat_q;
  logic [3:0]  gen_token_q;
  logic [3:0]  gen_rotation_q;

  logic gen_last_beat;
  logic gen_last_row;
  logic gen_last_token;
  logic gen_is_pair;
  logic gen_enter;
  logic gen_enter_go;

  assign gen_last_beat  = gen_beat_q == config_width_beats - 8'd1;
  assign gen_last_row   = gen_row_q == config_height - 11'd1;
  assign gen_last_token = gen_last_beat ? gen_token_q == 4'd8 : gen_token_q == 4'd7;
  assign gen_is_pair    = next_pair != '0;

  always_comb begin
    next_pair = '0;
    case (gen_token_q)
      4'd0:    next_pair[0] = 1'b1;
      4'd1:    next_pair[1] = 1'b1;
      4'd2:    next_pair[2] = 1'b1;
      4'd4:    next_pair[3] = 1'b1;
      4'd5:    next_pair[4] = 1'b1;
      4'd6:    next_pair[5] = 1'b1;
      default: next_pair    = '0;
    endcase
  end

  assign next_rotation = gen_rotation_q;
  assign next_pattern  = gen_token_q[1:0];

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      gen_active_q <= 1'b0;
    end else if (run && commit_taken) begin
      gen_active_q <= 1'b1;
    end else if (gen_enter_go && gen_last_token && gen_last_beat && gen_last_row) begin
      gen_active_q <= 1'b0;
    end
  end

  // Rotation is one-hot on the line buffer that holds row r - 2
  always_ff @(posedge core_clk) begin
    if (reset_q || (run && commit_taken)) begin
      gen_row_q      <= '0;
      gen_beat_q     <= '0;
      gen_token_q    <= '0;
      gen_rotation_q <= 4'b0100;
    end else if (gen_enter_go) begin
      if (!gen_last_token) begin
        gen_token_q <= gen_token_q + 4'd1;
      end else begin
        gen_token_q <= '0;
        if (!gen_last_beat) begin
          gen_beat_q <= gen_beat_q + 8'd1;
        end else begin
          gen_beat_q     <= '0;
          gen_row_q      <= gen_row_q + 11'd1;
          gen_rotation_q <= {gen_rotation_q[2:0], gen_rotation_q[3]};
        end
      end
    end
  end

  // ==========================================================================
  // Stage hand-off
  // ==========================================================================

  logic       p_valid_q;
  logic [5:0] p_pair_q;
  logic       p_last_pair_q;
  logic       p_odd_q;
  logic       p_first_q;
  logic       p_last_q;
  logic       p_end_q;

  logic       e1_valid_q;
  logic       e1_phantom_q;
  logic       e1_odd_q;
  logic       e1_first_q;
  logic       e1_last_q;
  logic       e1_end_q;

  logic       beat_held_q;

  logic       e1_leave;
  logic       e1_free;
  logic       p_leave;
  logic       p_free;
  logic       p_leave_go;
  logic       e1_leave_go;

  // A half-beat leaves E1 only with its residuals, and a pair token leaves
  // P only while the sample beat that it reads at E1 is held.
  assign e1_leave = e1_valid_q & (e1_phantom_q | resid_valid);
  assign e1_free  = ~e1_valid_q | e1_leave;
  assign p_leave  = p_valid_q & e1_free & (p_pair_q == '0 | beat_held_q);
  assign p_free   = ~p_valid_q | p_leave;
  assign gen_enter = gen_active_q & p_free & (~gen_is_pair | window_valid);

  assign gen_enter_go = run & gen_enter;
  assign p_leave_go   = run & p_leave;
  assign e1_leave_go  = run & e1_leave;

  assign advance_p  = gen_enter;
  assign advance_e1 = p_leave;
  assign pair_shift = p_leave & p_pair_q != '0;
  assign advance_e2 = e1_leave & ~e1_phantom_q;
  assign resid_take = run & e1_valid_q & ~e1_phantom_q & resid_valid;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      p_valid_q <= 1'b0;
    end else if (gen_enter_go || p_leave_go) begin
      p_valid_q <= gen_enter_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (gen_enter_go) begin
      p_pair_q       <= next_pair;
      p_shift_q      <= gen_is_pair | gen_token_q == 4'd8;
      p_edge_left_q  <= gen_beat_q == '0 && gen_token_q == 4'd0;
      p_edge_right_q <= gen_token_q == 4'd8;
      p_last_pair_q  <= gen_token_q == 4'd6;
      p_odd_q        <= ~gen_token_q[0];
      p_first_q      <= gen_row_q == '0 && gen_beat_q == '0 && gen_token_q == 4'd2;
      p_last_q       <= gen_token_q == 4'd8;
      p_end_q        <= gen_token_q == 4'd8 && gen_last_row;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      e1_valid_q <= 1'b0;
    end else if (p_leave_go || e1_leave_go) begin
      e1_valid_q <= p_leave_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (p_leave_go) begin
      e1_phantom_q <= p_edge_left_q;
      e1_odd_q     <= p_odd_q;
      e1_first_q   <= p_first_q;
      e1_last_q    <= p_last_q;
      e1_end_q     <= p_end_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      e2_valid_q <= 1'b0;
    end else if (run) begin
      e2_valid_q <= advance_e2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (run && advance_e2) begin
      e2_odd_q   <= e1_odd_q;
      e2_first_q <= e1_first_q;
      e2_last_q  <= e1_last_q;
      e2_end_q   <= e1_end_q;
    end
  end

  // ==========================================================================
  // Sample beat requests
  // ==========================================================================

  // sample_beat_q holds a beat until its last pair token (token 6) has read
  // it at E1. The next beat is requested once that token is past P and the
  // generator has reached the new beat's first token, so the beat arrives
  // the cycle before that token leaves P.
  logic beat_held_next;
  logic gen_next_first;
  logic gen_next_active;

  assign beat_held_next  = beat_held_q & ~(p_leave_go & p_last_pair_q);
  assign gen_next_first  = gen_enter_go ? (gen_last_token | gen_token_q == 4'd0)
                                        : gen_token_q <= 4'd1;
  assign gen_next_active = gen_active_q
                         & ~(gen_enter_go & gen_last_token & gen_last_beat & gen_last_row);

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      beat_held_q <= 1'b0;
    end else if (run) begin
      beat_held_q <= base_accept | beat_held_next;
    end
  end

  // ==========================================================================
  // Line buffer reads
  // ==========================================================================

  // The first word of a pass is read once both fill rows are in. Every later
  // word is read as token 6 of the beat before enters P, which is the last
  // token to need the old word, so the window reloads before token 0 of the
  // next beat.
  logic initial_read_q;
  logic initial_read;
  logic token_read;

  assign initial_read = active_q & base_fill_done & ~initial_read_q;
  assign token_read   = gen_enter & gen_token_q == 4'd6 & ~(gen_last_beat & gen_last_row);
  assign window_read  = initial_read | token_read;
  assign window_word  = (initial_read || gen_last_beat) ? 8'd0 : gen_beat_q + 8'd1;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      initial_read_q <= 1'b0;
    end else if (run && (commit_taken || initial_read)) begin
      initial_read_q <= ~commit_taken;
    end
  end

  assign beat_wanted = active_q & initial_read_q & gen_next_active & ~beat_held_next
                     & gen_next_first;

endmodule
