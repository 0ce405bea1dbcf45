// ============================================================================
// trembler_hrd.sv : hierarchical residual decoder, top level
// ============================================================================

module trembler_hrd #(
  parameter int LANES = hrd_pkg::LANES
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // ---------------------------------------------------------------- lower-echelon samples
  input  logic [127:0] s_base_tdata,
  input  logic         s_base_tvalid,
  input  logic         s_base_tlast,
  input  logic         s_base_tuser,
  output logic         s_base_tready,

  // ---------------------------------------------------------------- residual bitstream
  input  logic [127:0] s_bits_tdata,
  input  logic         s_bits_tvalid,
  input  logic         s_bits_tlast,
  input  logic         s_bits_tuser,
  output logic         s_bits_tready,

  // ---------------------------------------------------------------- output stream
  output logic [127:0] m_out_tdata,
  output logic         m_out_tvalid,
  output logic         m_out_tlast,
  output logic         m_out_tuser,
  input  logic         m_out_tready,

  // ---------------------------------------------------------------- register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [15:0]  ring_out_data,

  // ---------------------------------------------------------------- scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // Pin register, then one copy per region. Every unit registers its own
  // local copy again, so no reset net crosses the die in one cycle.
  logic core_reset_q;
  logic core_reset_west_q;
  logic core_reset_north_q;
  logic core_reset_south_q;
  logic core_reset_east_q;
  logic ring_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q       <= ~core_rst_n;
    core_reset_west_q  <= core_reset_q;
    core_reset_north_q <= core_reset_q;
    core_reset_south_q <= core_reset_q;
    core_reset_east_q  <= core_reset_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ~ring_rst_n;
  end

  // ==========================================================================
  // Output stall
  // ==========================================================================

  // Every copy is loaded from the same port logic. The west copy drives only
  // the two input readies.
  logic stall_next;
  logic stall_west_q;
  logic stall_north_q;
  logic stall_south_q;
  logic stall_east_q;

  assign stall_next = m_out_tvalid & ~m_out_tready;

  // Each copy clears with its region's reset copy, so the stall holds until
  // the units' own reset copies take over the readies and enables.
  always_ff @(posedge core_clk) begin
    stall_west_q  <= stall_next & ~core_reset_west_q;
    stall_north_q <= stall_next & ~core_reset_north_q;
    stall_south_q <= stall_next & ~core_reset_south_q;
    stall_east_q  <= stall_next & ~core_reset_east_q;
  end

  // ==========================================================================
  // Shared nets between the unit groups
  // ==========================================================================

  // Active configuration
  logic [7:0]   config_width_beats;
  logic [10:0]  config_height;
  logic [63:0]  config_taps;
  logic [83:0]  config_code_count;
  logic [155:0] config_code_first;
  logic [83:0]  config_code_index;
  logic [11:0]  config_escape_code;
  logic [3:0]   config_escape_length;
  logic [767:0] config_symbols;

  // Pass control
  logic         core_idle;
  logic         commit_taken;
  logic [15:0]  pass_count;

  // Residuals in raster order, one half-beat per entry
  logic         resid_valid;
  logic [71:0]  resid_data;
  logic         resid_take;

  // Sticky error flags
  logic [1:0]   base_errors;
  logic [3:0]   bits_errors;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic         index_ram_enable;
  logic         index_ram_write;
  logic [7:0]   index_ram_address;
  logic [31:0]  index_ram_write_data;
  logic [31:0]  index_ram_read_data;

  logic         bits_ram_enable     [2];
  logic         bits_ram_write      [2];
  logic [7:0]   bits_ram_address    [2];
  logic [127:0] bits_ram_write_data [2];
  logic [127:0] bits_ram_read_data  [2];

  logic         resid_ram_enable     [2];
  logic         resid_ram_write      [2];
  logic [7:0]   resid_ram_address    [2];
  logic [127:0] resid_ram_write_data [2];
  logic [127:0] resid_ram_read_data  [2];

  logic         line_ram_enable     [4];
  logic         line_ram_write      [4];
  logic [7:0]   line_ram_address    [4];
  logic [127:0] line_ram_write_data [4];
  logic [127:0] line_ram_read_data  [4];

  hrd_sram_256x32 u_tile_index_ram (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (index_ram_enable),
    .write       (index_ram_write),
    .address     (index_ram_address),
    .write_data  (index_ram_write_data),
    .read_data   (index_ram_read_data)
  );

  hrd_sram_256x128 u_bits_ram_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (bits_ram_enable[0]),
    .write       (bits_ram_write[0]),
    .address     (bits_ram_address[0]),
    .write_data  (bits_ram_write_data[0]),
    .read_data   (bits_ram_read_data[0])
  );

  hrd_sram_256x128 u_bits_ram_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (bits_ram_enable[1]),
    .write       (bits_ram_write[1]),
    .address     (bits_ram_address[1]),
    .write_data  (bits_ram_write_data[1]),
    .read_data   (bits_ram_read_data[1])
  );

  hrd_sram_256x128 u_resid_ram_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (resid_ram_enable[0]),
    .write       (resid_ram_write[0]),
    .address     (resid_ram_address[0]),
    .write_data  (resid_ram_write_data[0]),
    .read_data   (resid_ram_read_data[0])
  );

  hrd_sram_256x128 u_resid_ram_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (resid_ram_enable[1]),
    .write       (resid_ram_write[1]),
    .address     (resid_ram_address[1]),
    .write_data  (resid_ram_write_data[1]),
    .read_data   (resid_ram_read_data[1])
  );

  hrd_sram_256x128 u_line_ram_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (line_ram_enable[0]),
    .write       (line_ram_write[0]),
    .address     (line_ram_address[0]),
    .write_data  (line_ram_write_data[0]),
    .read_data   (line_ram_read_data[0])
  );

  hrd_sram_256x128 u_line_ram_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (line_ram_enable[1]),
    .write       (line_ram_write[1]),
    .address     (line_ram_address[1]),
    .write_data  (line_ram_write_data[1]),
    .read_data   (line_ram_read_data[1])
  );

  hrd_sram_256x128 u_line_ram_2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (line_ram_enable[2]),
    .write       (line_ram_write[2]),
    .address     (line_ram_address[2]),
    .write_data  (line_ram_write_data[2]),
    .read_data   (line_ram_read_data[2])
  );

  hrd_sram_256x128 u_line_ram_3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (line_ram_enable[3]),
    .write       (line_ram_write[3]),
    .address     (line_ram_address[3]),
    .write_data  (line_ram_write_data[3]),
    .read_data   (line_ram_read_data[3])
  );

  // ==========================================================================
  // Configuration: ring node and registers
  // ==========================================================================

  logic         register_write;
  logic [7:0]   register_address;
  logic [15:0]  register_write_data;
  logic [7:0]   register_read_address;
  logic [15:0]  register_read_data;

  hrd_ring_node u_ring_node (
    .clk                   (ring_clk),
    .reset                 (ring_reset_q),
    .in_valid              (ring_in_valid),
    .in_sop                (ring_in_sop),
    .in_data               (ring_in_data),
    .out_valid             (ring_out_valid),
    .out_sop               (ring_out_sop),
    .out_data              (ring_out_data),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_address (register_read_address),
    .register_read_data    (register_read_data)
  );

  hrd_config u_config (
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset_q),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_address (register_read_address),
    .register_read_data    (register_read_data),
    .core_clk              (core_clk),
    .core_reset            (core_reset_south_q),
    .core_idle             (core_idle),
    .pass_count            (pass_count),
    .base_errors           (base_errors),
    .bits_errors           (bits_errors),
    .commit_taken          (commit_taken),
    .config_width_beats    (config_width_beats),
    .config_height         (config_height),
    .config_taps           (config_taps),
    .config_code_count     (config_code_count),
    .config_code_first     (config_code_first),
    .config_code_index     (config_code_index),
    .config_escape_code    (config_escape_code),
    .config_escape_length  (config_escape_length),
    .config_symbols        (config_symbols)
  );

  // ==========================================================================
  // Residual path: tile router, lanes, residual store
  // ==========================================================================

  // Router to lanes
  logic [LANES-1:0]         tile_valid;
  logic [LANES-1:0]         tile_ready;
  logic [15:0]              tile_word;
  logic [6:0]               tile_offset;
  logic [11:0]              tile_length;
  logic [4:0]               tile_words;
  logic [4:0]               tile_slot;
  logic [LANES-1:0]         lane_holding;
  logic [LANES-1:0][15:0]   lane_first_word;
  logic [LANES-1:0]         lane_malformed;

  // Lane reads of the bitstream buffer
  logic [LANES-1:0]         fetch_request;
  logic [LANES-1:0][8:0]    fetch_address;
  logic [LANES-1:0]         fetch_grant;
  logic [1:0][127:0]        bits_read_words;

  // Lanes to residual store
  logic [LANES-1:0]         group_request;
  logic [LANES-1:0][8:0]    group_address;
  logic [LANES-1:0][95:0]   group_data;
  logic [LANES-1:0]         group_grant;
  logic [LANES-1:0]         done_request;
  logic [LANES-1:0][4:0]    done_slot;
  logic [LANES-1:0][15:0]   done_map;
  logic [LANES-1:0]         done_grant;

  // Router to residual store
  logic                     null_request;
  logic [4:0]               null_slot;
  logic                     null_grant;
  logic                     slot_release;

  assign bits_read_words = {bits_ram_read_data[1], bits_ram_read_data[0]};

  hrd_tile_router #(
    .LANES (LANES)
  ) u_tile_router (
    .clk                  (core_clk),
    .core_reset           (core_reset_west_q),
    .stall                (stall_north_q),
    .stall_west           (stall_west_q),
    .commit_taken         (commit_taken),
    .width_beats          (config_width_beats),
    .height               (config_height),
    .s_bits_tdata         (s_bits_tdata),
    .s_bits_tvalid        (s_bits_tvalid),
    .s_bits_tlast         (s_bits_tlast),
    .s_bits_tuser         (s_bits_tuser),
    .s_bits_tready        (s_bits_tready),
    .index_ram_enable     (index_ram_enable),
    .index_ram_write      (index_ram_write),
    .index_ram_address    (index_ram_address),
    .index_ram_write_data (index_ram_write_data),
    .index_ram_read_data  (index_ram_read_data),
    .bits_ram_enable      (bits_ram_enable),
    .bits_ram_write       (bits_ram_write),
    .bits_ram_address     (bits_ram_address),
    .bits_ram_write_data  (bits_ram_write_data),
    .tile_valid           (tile_valid),
    .tile_ready           (tile_ready),
    .tile_word            (tile_word),
    .tile_offset          (tile_offset),
    .tile_length          (tile_length),
    .tile_words           (tile_words),
    .tile_slot            (tile_slot),
    .lane_holding         (lane_holding),
    .lane_first_word      (lane_first_word),
    .fetch_request        (fetch_request),
    .fetch_address        (fetch_address),
    .fetch_grant          (fetch_grant),
    .lane_malformed       (lane_malformed),
    .null_request         (null_request),
    .null_slot            (null_slot),
    .null_grant           (null_grant),
    .slot_release         (slot_release),
    .bits_errors          (bits_errors)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    hrd_lane u_lane (
      .clk            (core_clk),
      .core_reset     (core_reset_north_q),
      .stall          (stall_north_q),
      .code_count     (config_code_count),
      .code_first     (config_code_first),
      .code_index     (config_code_index),
      .escape_code    (config_escape_code),
      .escape_length  (config_escape_length),
      .symbols        (config_symbols),
      .tile_valid     (tile_valid[i]),
      .tile_ready     (tile_ready[i]),
      .tile_word      (tile_word),
      .tile_offset    (tile_offset),
      .tile_length    (tile_length),
      .tile_words     (tile_words),
      .tile_slot      (tile_slot),
      .holding        (lane_holding[i]),
      .first_word     (lane_first_word[i]),
      .fetch_request  (fetch_request[i]),
      .fetch_address  (fetch_address[i]),
      .fetch_grant    (fetch_grant[i]),
      .bits_read_data (bits_read_words),
      .group_request  (group_request[i]),
      .group_address  (group_address[i]),
      .group_data     (group_data[i]),
      .group_grant    (group_grant[i]),
      .done_request   (done_request[i]),
      .done_slot      (done_slot[i]),
      .done_map       (done_map[i]),
      .done_grant     (done_grant[i]),
      .malformed      (lane_malformed[i])
    );
  end

  hrd_resid_store #(
    .LANES (LANES)
  ) u_resid_store (
    .clk            (core_clk),
    .core_reset     (core_reset_north_q),
    .stall          (stall_north_q),
    .commit_taken   (commit_taken),
    .width_beats    (config_width_beats),
    .height         (config_height),
    .group_request  (group_request),
    .group_address  (group_address),
    .group_data     (group_data),
    .group_grant    (group_grant),
    .done_request   (done_request),
    .done_slot      (done_slot),
    .done_map       (done_map),
    .done_grant     (done_grant),
    .null_request   (null_request),
    .null_slot      (null_slot),
    .null_grant     (null_grant),
    .slot_release   (slot_release),
    .ram_enable     (resid_ram_enable),
    .ram_write      (resid_ram_write),
    .ram_address    (resid_ram_address),
    .ram_write_data (resid_ram_write_data),
    .ram_read_data  (resid_ram_read_data),
    .resid_valid    (resid_valid),
    .resid_data     (resid_data),
    .resid_take     (resid_take)
  );

  // ==========================================================================
  // Sample path: unpacker, line store, filters, correction, packer, control
  // ==========================================================================

  // Unpacker to line store and control
  logic [119:0]       sample_beat_q;
  logic               base_accept;
  logic               base_fill_done;
  logic               beat_wanted;
  logic               line_write_request;
  logic [3:0]         line_write_mask;
  logic [7:0]         line_write_word;
  logic               line_write_grant;

  // Line store to vertical pass
  logic               window_read;
  logic [7:0]         window_word;
  logic [3:0][119:0]  window_words;
  logic               window_valid;

  // Token hand-off between the pipeline stages
  logic               advance_p;
  logic [5:0]         next_pair;
  logic [3:0]         next_rotation;
  logic [1:0]         next_pattern;
  logic               advance_e1;
  logic               pair_shift;
  logic [19:0]        newest_pair;
  logic               p_shift;
  logic               p_edge_left;
  logic               p_edge_right;
  logic               advance_e2;
  logic               e2_valid;
  logic               e2_odd;
  logic               e2_first;
  logic               e2_last;
  logic               e2_end;

  // Column history of the vertical pass
  logic [1:0][12:0]   newest_even;
  logic [1:0][12:0]   newest_odd;
  logic [1:0][9:0]    newest_base;
  logic [1:0][12:0]   middle_even;
  logic [1:0][12:0]   middle_odd;
  logic [9:0]         middle_base_high;
  logic [12:0]        oldest_even_high;
  logic [12:0]        oldest_odd_high;
  logic [3:0][12:0]   newest_copy_even;
  logic [3:0][12:0]   newest_copy_odd;

  // Horizontal pass to correction and packer
  logic [2:0][9:0]    block_base;
  logic [2:0][12:0]   upsampled_even;
  logic [2:0][12:0]   upsampled_odd;
  logic [2:0][12:0]   complement_even;
  logic [2:0][12:0]   complement_odd;
  logic               beat_push;
  logic [119:0]       beat_data;
  logic               pass_done;

  hrd_base_unpack u_base_unpack (
    .core_clk           (core_clk),
    .core_reset_west_q  (core_reset_west_q),
    .stall_west_q       (stall_west_q),
    .stall_south_q      (stall_south_q),
    .s_base_tdata       (s_base_tdata),
    .s_base_tvalid      (s_base_tvalid),
    .s_base_tlast       (s_base_tlast),
    .s_base_tuser       (s_base_tuser),
    .s_base_tready      (s_base_tready),
    .commit_taken       (commit_taken),
    .config_width_beats (config_width_beats),
    .config_height      (config_height),
    .beat_wanted        (beat_wanted),
    .pair_shift         (pair_shift),
    .sample_beat_q      (sample_beat_q),
    .newest_pair_q      (newest_pair),
    .base_accept        (base_accept),
    .base_fill_done     (base_fill_done),
    .write_request_q    (line_write_request),
    .write_mask_q       (line_write_mask),
    .write_word_q       (line_write_word),
    .write_grant        (line_write_grant),
    .base_errors        (base_errors)
  );

  hrd_line_store u_line_store (
    .core_clk            (core_clk),
    .core_reset_south_q  (core_reset_south_q),
    .stall_south_q       (stall_south_q),
    .commit_taken        (commit_taken),
    .window_read         (window_read),
    .window_word         (window_word),
    .window_words_q      (window_words),
    .window_valid_q      (window_valid),
    .write_request       (line_write_request),
    .write_mask          (line_write_mask),
    .write_word          (line_write_word),
    .sample_beat_q       (sample_beat_q),
    .write_grant         (line_write_grant),
    .line_ram_enable     (line_ram_enable),
    .line_ram_write      (line_ram_write),
    .line_ram_address    (line_ram_address),
    .line_ram_write_data (line_ram_write_data),
    .line_ram_read_data  (line_ram_read_data)
  );

  hrd_vfilter u_vfilter (
    .core_clk         (core_clk),
    .stall_east_q     (stall_east_q),
    .config_taps      (config_taps),
    .window_words     (window_words),
    .newest_pair_q    (newest_pair),
    .advance_p        (advance_p),
    .next_pair        (next_pair),
    .next_rotation    (next_rotation),
    .advance_e1       (advance_e1),
    .p_shift          (p_shift),
    .p_edge_left      (p_edge_left),
    .p_edge_right     (p_edge_right),
    .newest_even      (newest_even),
    .newest_odd       (newest_odd),
    .newest_base      (newest_base),
    .middle_even      (middle_even),
    .middle_odd       (middle_odd),
    .middle_base_high (middle_base_high),
    .oldest_even_high (oldest_even_high),
    .oldest_odd_high  (oldest_odd_high),
    .newest_copy_even (newest_copy_even),
    .newest_copy_odd  (newest_copy_odd)
  );

  hrd_hfilter u_hfilter (
    .core_clk          (core_clk),
    .stall_east_q      (stall_east_q),
    .config_taps       (config_taps),
    .advance_p         (advance_p),
    .next_pattern      (next_pattern),
    .advance_e1        (advance_e1),
    .advance_e2        (advance_e2),
    .newest_even       (newest_even),
    .newest_odd        (newest_odd),
    .newest_base       (newest_base),
    .middle_even       (middle_even),
    .middle_odd        (middle_odd),
    .middle_base_high  (middle_base_high),
    .oldest_even_high  (oldest_even_high),
    .oldest_odd_high   (oldest_odd_high),
    .newest_copy_even  (newest_copy_even),
    .newest_copy_odd   (newest_copy_odd),
    .block_base_q      (block_base),
    .upsampled_even_q  (upsampled_even),
    .upsampled_odd_q   (upsampled_odd),
    .complement_even_q (complement_even),
    .complement_odd_q  (complement_odd)
  );

  hrd_correct u_correct (
    .core_clk          (core_clk),
    .stall_east_q      (stall_east_q),
    .advance_e2        (advance_e2),
    .block_base_q      (block_base),
    .resid_data        (resid_data),
    .e2_valid_q        (e2_valid),
    .e2_odd_q          (e2_odd),
    .upsampled_even_q  (upsampled_even),
    .upsampled_odd_q   (upsampled_odd),
    .complement_even_q (complement_even),
    .complement_odd_q  (complement_odd),
    .beat_push         (beat_push),
    .beat_data         (beat_data)
  );

  hrd_pack u_pack (
    .core_clk          (core_clk),
    .core_reset_east_q (core_reset_east_q),
    .stall_east_q      (stall_east_q),
    .beat_push         (beat_push),
    .beat_data         (beat_data),
    .beat_first        (e2_first),
    .beat_last         (e2_last),
    .beat_end          (e2_end),
    .m_out_tdata       (m_out_tdata),
    .m_out_tvalid      (m_out_tvalid),
    .m_out_tlast       (m_out_tlast),
    .m_out_tuser       (m_out_tuser),
    .m_out_tready      (m_out_tready),
    .pass_done_q       (pass_done)
  );

  hrd_ctrl u_ctrl (
    .core_clk           (core_clk),
    .core_reset_east_q  (core_reset_east_q),
    .stall_east_q       (stall_east_q),
    .commit_taken       (commit_taken),
    .config_width_beats (config_width_beats),
    .config_height      (config_height),
    .base_accept        (base_accept),
    .base_fill_done     (base_fill_done),
    .window_valid       (window_valid),
    .resid_valid        (resid_valid),
    .pass_done          (pass_done),
    .core_idle          (core_idle),
    .pass_count         (pass_count),
    .beat_wanted        (beat_wanted),
    .resid_take         (resid_take),
    .window_read        (window_read),
    .window_word        (window_word),
    .advance_p          (advance_p),
    .next_pair          (next_pair),
    .next_rotation      (next_rotation),
    .next_pattern       (next_pattern),
    .advance_e1         (advance_e1),
    .pair_shift         (pair_shift),
    .p_shift_q          (p_shift),
    .p_edge_left_q      (p_edge_left),
    .p_edge_right_q     (p_edge_right),
    .advance_e2         (advance_e2),
    .e2_valid_q         (e2_valid),
    .e2_odd_q           (e2_odd),
    .e2_first_q         (e2_first),
    .e2_last_q          (e2_last),
    .e2_end_q           (e2_end)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
