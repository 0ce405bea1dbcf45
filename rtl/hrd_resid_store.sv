// ============================================================================
// hrd_resid_store.sv : residual tile slots and raster-order reads
// ============================================================================

module hrd_resid_store #(
  parameter int LANES = 6
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     stall,

  // ---------------------------------------------------------------- pass geometry
  input  logic                     commit_taken,
  input  logic [7:0]               width_beats,
  input  logic [10:0]              height,

  // ---------------------------------------------------------------- group writes from the lanes
  input  logic [LANES-1:0]         group_request,
  input  logic [LANES-1:0][8:0]    group_address,
  input  logic [LANES-1:0][95:0]   group_data,
  output logic [LANES-1:0]         group_grant,

  // ---------------------------------------------------------------- tile completion
  input  logic [LANES-1:0]         done_request,
  input  logic [LANES-1:0][4:0]    done_slot,
  input  logic [LANES-1:0][15:0]   done_map,
  output logic [LANES-1:0]         done_grant,
  input  logic                     null_request,
  input  logic [4:0]               null_slot,
  output logic                     null_grant,
  output logic                     slot_release,

  // ---------------------------------------------------------------- residual buffers
  output logic                     ram_enable     [2],
  output logic                     ram_write      [2],
  output logic [7:0]               ram_address    [2],
  output logic [127:0]             ram_write_data [2],
  input  logic [127:0]             ram_read_data  [2],

  // ---------------------------------------------------------------- residuals to the sample path
  output logic                     resid_valid,
  output logic [71:0]              resid_data,
  input  logic                     resid_take
);

  localparam int DEPTH = 3;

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

  logic [9:0]   group_last_q;
  logic [10:0]  halves_per_row;

  // The last group of a row is registered, so the fetch controls start from
  // registers
  always_ff @(posedge clk) begin
    if (!stall) begin
      group_last_q <= 10'(width_beats) * 10'd6 - 10'd1;
    end
  end

  assign halves_per_row = {width_beats, 3'b000};

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [31:0]  slot_ready_q;
  logic [15:0]  slot_map_q [32];

  // One completion per cycle, lanes first and the lowest lane first. A lane
  // completes only when both held group writes are empty or leave in this
  // cycle, so that no slot is marked ready ahead of its last group.
  logic         hold_free;
  logic [LANES-1:0] done_choice;
  logic         done_lane;
  logic         done_any;
  logic [4:0]   done_slot_selected;
  logic [15:0]  done_map_selected;

  assign done_choice = done_request & (~done_request + LANES'(1));
  assign done_lane   = hold_free && (|done_request);
  assign done_grant  = done_lane ? done_choice : '0;
  assign null_grant  = !stall && null_request && !(|done_request);
  assign done_any    = done_lane || null_grant;

  always_comb begin
    done_slot_selected = (|done_request) ? 5'd0 : null_slot;
    done_map_selected  = '0;
    for (int i = 0; i < LANES; i++) begin
      done_slot_selected = done_slot_selected | ({5{done_choice[i]}} & done_slot[i]);
      done_map_selected  = done_map_selected  | ({16{done_choice[i]}} & done_map[i]);
    end
  end

  // ==========================================================================
  // Raster-order group reads
  // ==========================================================================

  logic         fetch_active_q;
  logic [10:0]  fetch_row_q;
  logic [9:0]   fetch_group_q;
  logic [4:0]   fetch_slot_q;
  logic         inflight_q;
  logic         inflight_read_q;
  logic         inflight_bank_q;
  logic         inflight_last_q;

  logic [95:0]  entry_data_q [DEPTH];
  logic         entry_last_q [DEPTH];
  logic [1:0]   entry_count_q;

  logic         fetch_ready_q;
  logic         fetch_coded_q;

  logic         fetch_go;
  logic         fetch_issue;
  logic         fetch_row_end;
  logic         fetch_tile_end;
  logic [3:0]   fetch_tile_group;
  logic [2:0]   fetch_room;

  assign fetch_tile_group = fetch_group_q[3:0];
  assign fetch_row_end    = (fetch_group_q == group_last_q);
  assign fetch_tile_end   = (fetch_tile_group == 4'd15) || fetch_row_end;
  assign fetch_room       = 3'(entry_count_q) + 3'(inflight_q);

  // The entry taken this cycle is left out of the room, so the count can
  // only be high
  assign fetch_go    = fetch_active_q && fetch_ready_q && (fetch_room < 3'(DEPTH));
  assign fetch_issue = !stall && fetch_go;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fetch_active_q <= 1'b0;
      inflight_q     <= 1'b0;
    end else if (!stall) begin
      inflight_q <= fetch_issue;
      if (commit_taken) begin
        fetch_active_q <= 1'b1;
      end else if (fetch_issue && fetch_row_end && fetch_row_q == height - 11'd1) begin
        fetch_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (commit_taken) begin
        fetch_row_q   <= '0;
        fetch_group_q <= '0;
        fetch_slot_q  <= '0;
      end else if (fetch_issue) begin
        if (fetch_tile_end) begin
          fetch_slot_q <= fetch_slot_q + 5'd1;
        end
        if (fetch_row_end) begin
          fetch_group_q <= '0;
          fetch_row_q   <= fetch_row_q + 11'd1;
        end else begin
          fetch_group_q <= fetch_group_q + 10'd1;
        end
      end
      if (fetch_issue) begin
        inflight_read_q <= fetch_coded_q;
        inflight_bank_q <= fetch_tile_group[0];
        inflight_last_q <= fetch_tile_end;
      end
    end
  end

  // Ready and coded bits of the group that the fetch points to, looked up
  // one cycle ahead for the pointer it stays at and the one it moves to, so
  // that the buffer controls start from registers. A completion in the same
  // cycle is taken over directly.
  logic [4:0]   stay_slot;
  logic [3:0]   stay_group;
  logic [4:0]   next_slot;
  logic [3:0]   next_group;
  logic         stay_ready;
  logic         stay_coded;
  logic         group_coded;
  logic         slot_ready;
  logic         slot_coded;
  logic         move_ready;
  logic         move_coded;
  logic         first_ready;
  logic         first_coded;

  // Slot that the raster read frees next
  logic [4:0]   release_slot_q;

  assign stay_slot  = fetch_slot_q;
  assign stay_group = fetch_tile_group;
  assign next_slot  = fetch_slot_q + 5'd1;
  assign next_group = fetch_tile_group + 4'd1;

  // Within the slot, to the next slot, and to slot 0 at a commit
  always_comb begin
    stay_ready  = slot_ready_q[stay_slot];
    stay_coded  = slot_map_q[stay_slot][stay_group];
    group_coded = slot_map_q[stay_slot][next_group];
    slot_ready  = slot_ready_q[next_slot];
    slot_coded  = slot_map_q[next_slot][0];
    first_ready = slot_ready_q[0];
    first_coded = slot_map_q[0][0];
    if (slot_release && release_slot_q == stay_slot) begin
      stay_ready = 1'b0;
    end
    if (slot_release && release_slot_q == next_slot) begin
      slot_ready = 1'b0;
    end
    if (slot_release && release_slot_q == 5'd0) begin
      first_ready = 1'b0;
    end
    if (done_any && done_slot_selected == stay_slot) begin
      stay_ready  = 1'b1;
      stay_coded  = done_map_selected[stay_group];
      group_coded = done_map_selected[next_group];
    end
    if (done_any && done_slot_selected == next_slot) begin
      slot_ready = 1'b1;
      slot_coded = done_map_selected[0];
    end
    if (done_any && done_slot_selected == 5'd0) begin
      first_ready = 1'b1;
      first_coded = done_map_selected[0];
    end
  end

  assign move_ready = fetch_tile_end ? slot_ready : stay_ready;
  assign move_coded = fetch_tile_end ? slot_coded : group_coded;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fetch_ready_q <= 1'b0;
    end else if (!stall) begin
      if (commit_taken) begin
        fetch_ready_q <= first_ready;
      end else if (fetch_go) begin
        fetch_ready_q <= move_ready;
      end else begin
        fetch_ready_q <= stay_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (commit_taken) begin
        fetch_coded_q <= first_coded;
      end else if (fetch_go) begin
        fetch_coded_q <= move_coded;
      end else begin
        fetch_coded_q <= stay_coded;
      end
    end
  end

  // ==========================================================================
  // Buffer access
  // ==========================================================================

  // Reads come first. A lane's group moves into the write register of its
  // bank, lowest lane first, and is written when the read leaves that bank
  // free. The bank controls start from registers, and the stall gates only
  // the enables.
  logic         hold_valid_q   [2];
  logic [7:0]   hold_address_q [2];
  logic [95:0]  hold_data_q    [2];

  logic         read_bank      [2];
  logic         hold_open      [2];
  logic         hold_leave     [2];
  logic [LANES-1:0] bank_request [2];
  logic [LANES-1:0] bank_choice  [2];
  logic [7:0]   group_address_selected [2];
  logic [95:0]  group_data_selected    [2];

  assign read_bank[0] = fetch_go && fetch_coded_q && !fetch_tile_group[0];
  assign read_bank[1] = fetch_go && fetch_coded_q && fetch_tile_group[0];

  for (genvar b = 0; b < 2; b++) begin : g_write_bank
    logic [95:0] lane_data;

    for (genvar i = 0; i < LANES; i++) begin : g_request
      assign bank_request[b][i] = group_request[i] && (group_address[i][0] == 1'(b));
    end

    assign hold_leave[b]  = !stall && hold_valid_q[b] && !read_bank[b];
    assign hold_open[b]   = !stall && (!hold_valid_q[b] || !read_bank[b]);
    assign bank_choice[b] = bank_request[b] & (~bank_request[b] + LANES'(1));

    always_comb begin
      group_address_selected[b] = '0;
      group_data_selected[b]    = '0;
      lane_data                 = '0;
      for (int i = 0; i < LANES; i++) begin
        lane_data = group_data[i];
        if (bank_choice[b][i]) begin
          group_address_selected[b] = group_address_selected[b] | 8'(group_address[i] >> 1);
          group_data_selected[b]    = group_data_selected[b]    | lane_data;
        end
      end
    end
  end

  assign hold_free   = hold_open[0] && hold_open[1];
  assign group_grant = (hold_open[0] ? bank_choice[0] : '0) | (hold_open[1] ? bank_choice[1] : '0);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset_q) begin
        hold_valid_q[b] <= 1'b0;
      end else if (!stall) begin
        if (hold_open[b] && |bank_request[b]) begin
          hold_valid_q[b] <= 1'b1;
        end else if (hold_leave[b]) begin
          hold_valid_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (hold_open[b] && |bank_request[b]) begin
        hold_address_q[b] <= group_address_selected[b];
        hold_data_q[b]    <= group_data_selected[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_enable[b]     = !stall && (read_bank[b] || hold_valid_q[b]);
      ram_write[b]      = !read_bank[b];
      ram_address[b]    = read_bank[b] ? {fetch_slot_q, fetch_tile_group[3:1]} : hold_address_q[b];
      ram_write_data[b] = {32'b0, hold_data_q[b]};
    end
  end

  // ==========================================================================
  // Staging entries
  // ==========================================================================

  logic [95:0]  capture_data;
  logic         entry_pop_want;
  logic         entry_pop;
  logic [1:0]   entry_kept;

  assign capture_data = inflight_read_q ? ram_read_data[inflight_bank_q][95:0] : '0;
  assign entry_kept   = entry_count_q - 2'(entry_pop_want);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      entry_count_q <= '0;
    end else if (!stall) begin
      entry_count_q <= entry_kept + 2'(inflight_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (inflight_q && 2'(e) == entry_kept) begin
          entry_data_q[e] <= capture_data;
          entry_last_q[e] <= inflight_last_q;
        end else if (entry_pop_want && e + 1 < DEPTH) begin
          entry_data_q[e] <= entry_data_q[e + 1];
          entry_last_q[e] <= entry_last_q[e + 1];
        end
      end
    end
  end

  // ==========================================================================
  // Half-beat output
  // ==========================================================================

  // Half-beat phase h mod 4 picks its three columns from the oldest group A
  // and the next group B: A0 A1 A2, A3 B0 B1, A2 A3 B0, A1 A2 A3.
  logic         out_active_q;
  logic [10:0]  out_half_q;
  logic [10:0]  out_row_q;
  logic         out_valid_q;
  logic [71:0]  out_data_q;

  logic         out_load_want;
  logic         out_load;
  logic         out_needs_two;
  logic         out_row_end;
  logic [11:0]  column_even [3];
  logic [11:0]  column_odd  [3];

  assign out_needs_two = (out_half_q[1:0] == 2'd1) || (out_half_q[1:0] == 2'd2);
  assign out_row_end   = (out_half_q == halves_per_row - 11'd1);
  assign out_load_want  = out_active_q && (!out_valid_q || resid_take)
                       && (entry_count_q >= (out_needs_two ? 2'd2 : 2'd1));
  assign out_load       = !stall && out_load_want;
  assign entry_pop_want = out_load_want && (out_half_q[1:0] != 2'd0);
  assign entry_pop      = !stall && entry_pop_want;
  assign slot_release   = entry_pop && entry_last_q[0];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_even[c] = '0;
      column_odd[c]  = '0;
    end
    case (out_half_q[1:0])
      2'd0: begin
        for (int c = 0; c < 3; c++) begin
          column_even[c] = entry_data_q[0][12 * c +: 12];
          column_odd[c]  = entry_data_q[0][48 + 12 * c +: 12];
        end
      end
      2'd1: begin
        column_even[0] = entry_data_q[0][36 +: 12];
        column_odd[0]  = entry_data_q[0][84 +: 12];
        for (int c = 1; c < 3; c++) begin
          column_even[c] = entry_data_q[1][12 * (c - 1) +: 12];
          column_odd[c]  = entry_data_q[1][48 + 12 * (c - 1) +: 12];
        end
      end
      2'd2: begin
        for (int c = 0; c < 2; c++) begin
          column_even[c] = entry_data_q[0][24 + 12 * c +: 12];
          column_odd[c]  = entry_data_q[0][72 + 12 * c +: 12];
        end
        column_even[2] = entry_data_q[1][0 +: 12];
        column_odd[2]  = entry_data_q[1][48 +: 12];
      end
      default: begin
        for (int c = 0; c < 3; c++) begin
          column_even[c] = entry_data_q[0][12 + 12 * c +: 12];
          column_odd[c]  = entry_data_q[0][60 + 12 * c +: 12];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_active_q <= 1'b0;
      out_valid_q  <= 1'b0;
    end else if (!stall) begin
      if (commit_taken) begin
        out_active_q <= 1'b1;
      end else if (out_load && out_row_end && out_row_q == height - 11'd1) begin
        out_active_q <= 1'b0;
      end
      if (out_load) begin
        out_valid_q <= 1'b1;
      end else if (resid_take) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (commit_taken) begin
        out_half_q     <= '0;
        out_row_q      <= '0;
        release_slot_q <= '0;
      end else begin
        if (out_load) begin
          out_half_q <= out_row_end ? 11'd0 : out_half_q + 11'd1;
          if (out_row_end) begin
            out_row_q <= out_row_q + 11'd1;
          end
        end
        if (slot_release) begin
          release_slot_q <= release_slot_q + 5'd1;
        end
      end
      if (out_load) begin
        out_data_q <= {column_odd[2], column_odd[1], column_odd[0],
                       column_even[2], column_even[1], column_even[0]};
      end
    end
  end

  assign resid_valid = out_valid_q;
  assign resid_data  = out_data_q;

  // ==========================================================================
  // Slot ready and presence maps
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_ready_q <= '0;
    end else if (!stall) begin
      for (int s = 0; s < 32; s++) begin
        if (done_any && done_slot_selected == 5'(s)) begin
          slot_ready_q[s] <= 1'b1;
        end else if (slot_release && release_slot_q == 5'(s)) begin
          slot_ready_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int s = 0; s < 32; s++) begin
        if (done_any && done_slot_selected == 5'(s)) begin
          slot_map_q[s] <= done_map_selected;
        end
      end
    end
  end

endmodule
