// ============================================================================
// hrd_config.sv : shadow and active configuration, handshakes
// ============================================================================

module hrd_config (
  // ---------------------------------------------------------------- ring domain
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         register_write,
  input  logic [7:0]   register_address,
  input  logic [15:0]  register_write_data,
  input  logic [7:0]   register_read_address,
  output logic [15:0]  register_read_data,

  // ---------------------------------------------------------------- core domain
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_idle,
  input  logic [15:0]  pass_count,
  input  logic [1:0]   base_errors,
  input  logic [3:0]   bits_errors,
  output logic         commit_taken,

  // ---------------------------------------------------------------- active configuration
  output logic [7:0]   config_width_beats,
  output logic [10:0]  config_height,
  output logic [63:0]  config_taps,
  output logic [83:0]  config_code_count,
  output logic [155:0] config_code_first,
  output logic [83:0]  config_code_index,
  output logic [11:0]  config_escape_code,
  output logic [3:0]   config_escape_length,
  output logic [767:0] config_symbols
);

  // ---------------------------------------------------------------- register map
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_WIDTH   = 8'h01;
  localparam logic [7:0] ADDRESS_HEIGHT  = 8'h02;
  localparam logic [7:0] ADDRESS_KERNEL  = 8'h04;
  localparam logic [7:0] ADDRESS_ESCAPE  = 8'h08;
  localparam logic [7:0] ADDRESS_COUNT   = 8'h10;
  localparam logic [7:0] ADDRESS_SYMBOL  = 8'h40;
  localparam logic [7:0] ADDRESS_PASSES  = 8'h80;
  localparam logic [7:0] ADDRESS_ERRORS  = 8'h81;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h82;
  localparam logic [7:0] ADDRESS_STATE   = 8'h83;

  localparam int LENGTHS = 12;
  localparam int SYMBOLS = 64;

  // ==========================================================================
  // Local resets
  // ==========================================================================

  logic ring_reset_q;
  logic core_reset_q;

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_reset;
  end

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic commit_request_q;
  logic commit_acknowledge_q;
  logic commit_request_sync;
  logic commit_acknowledge_sync;
  logic status_request_q;
  logic status_acknowledge_q;
  logic status_request_sync;
  logic status_acknowledge_sync;

  hrd_sync u_commit_request_sync (
    .clk      (core_clk),
    .data_in  (commit_request_q),
    .data_out (commit_request_sync)
  );

  hrd_sync u_commit_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (commit_acknowledge_q),
    .data_out (commit_acknowledge_sync)
  );

  hrd_sync u_status_request_sync (
    .clk      (ring_clk),
    .data_in  (status_request_q),
    .data_out (status_request_sync)
  );

  hrd_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (status_acknowledge_q),
    .data_out (status_acknowledge_sync)
  );

  // ==========================================================================
  // Ring domain: write decode
  // ==========================================================================

  logic write_control;
  logic write_width;
  logic write_height;
  logic write_kernel;
  logic write_escape;
  logic write_count;
  logic write_symbol;
  logic write_shadow;
  logic write_open;
  logic write_applied;

  assign write_control = register_address == ADDRESS_CONTROL;
  assign write_width   = register_address == ADDRESS_WIDTH;
  assign write_height  = register_address == ADDRESS_HEIGHT;
  assign write_kernel  = register_address[7:2] == ADDRESS_KERNEL[7:2];
  assign write_escape  = register_address == ADDRESS_ESCAPE;
  assign write_count   = (register_address[7:4] == ADDRESS_COUNT[7:4]) & (register_address[3:0] < 4'd12);
  assign write_symbol  = register_address[7:6] == ADDRESS_SYMBOL[7:6];

  assign write_shadow = write_control | write_width | write_height | write_kernel
                      | write_escape | write_count | write_symbol;

  // Shadow registers change only between handshakes, so the core never
  // copies a half-written configuration.
  assign write_open    = ~commit_request_q & ~commit_acknowledge_sync;
  assign write_applied = register_write & write_open;

  // ==========================================================================
  // Ring domain: shadow registers
  // ==========================================================================

  logic [7:0]   shadow_width_q;
  logic [10:0]  shadow_height_q;
  logic [63:0]  shadow_taps_q;
  logic [5:0]   shadow_escape_q;
  logic [83:0]  shadow_counts_q;
  logic [767:0] shadow_symbols_q;

  always_ff @(posedge ring_clk) begin
    if (write_applied && write_width) begin
      shadow_width_q <= register_write_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_applied && write_height) begin
      shadow_height_q <= register_write_data[10:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_applied && write_escape) begin
      shadow_escape_q <= register_write_data[5:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_shadow_kernel
    always_ff @(posedge ring_clk) begin
      if (write_applied && write_kernel && register_address[1:0] == k) begin
        shadow_taps_q[16*k +: 16] <= register_write_data;
      end
    end
  end

  for (genvar l = 0; l < LENGTHS; l++) begin : g_shadow_count
    always_ff @(posedge ring_clk) begin
      if (write_applied && write_count && register_address[3:0] == l) begin
        shadow_counts_q[7*l +: 7] <= register_write_data[6:0];
      end
    end
  end

  for (genvar i = 0; i < SYMBOLS; i++) begin : g_shadow_symbol
    always_ff @(posedge ring_clk) begin
      if (write_applied && write_symbol && register_address[5:0] == i) begin
        shadow_symbols_q[12*i +: 12] <= register_write_data[11:0];
      end
    end
  end

  // ==========================================================================
  // Ring domain: commit request and dropped writes
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      commit_request_q <= 1'b0;
    end else if (write_applied && write_control && register_write_data[0]) begin
      commit_request_q <= 1'b1;
    end else if (commit_acknowledge_sync) begin
      commit_request_q <= 1'b0;
    end
  end

  logic [15:0] dropped_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      dropped_q <= '0;
    end else if (register_write && write_shadow && !write_open && dropped_q != 16'hFFFF) begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  // ==========================================================================
  // Ring domain: status copy
  // ==========================================================================

  logic [21:0] status_hold_q;
  logic        status_copy;
  logic [15:0] status_passes_q;
  logic [4:0]  status_errors_q;
  logic        status_idle_q;

  // The holding register is stable from the core's request until the
  // acknowledge has returned, so it is read only in the cycle that the
  // synchronized request selects.
  assign status_copy = status_request_sync & ~status_acknowledge_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      status_acknowledge_q <= 1'b0;
    end else begin
      status_acknowledge_q <= status_request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_copy) begin
      status_passes_q <= status_hold_q[15:0];
      status_errors_q <= status_hold_q[20:16];
      status_idle_q   <= status_hold_q[21];
    end
  end

  // ==========================================================================
  // Ring domain: register reads
  // ==========================================================================

  logic [7:0] read_address;

  assign read_address = register_read_address;

  always_comb begin
    register_read_data = '0;
    if (read_address == ADDRESS_CONTROL) begin
      register_read_data[1:0] = {commit_acknowledge_sync, commit_request_q};
    end
    if (read_address == ADDRESS_WIDTH) begin
      register_read_data[7:0] = shadow_width_q;
    end
    if (read_address == ADDRESS_HEIGHT) begin
      register_read_data[10:0] = shadow_height_q;
    end
    for (int k = 0; k < 4; k++) begin
      if (read_address == ADDRESS_KERNEL + 8'(k)) begin
        register_read_data = shadow_taps_q[16*k +: 16];
      end
    end
    if (read_address == ADDRESS_ESCAPE) begin
      register_read_data[5:0] = shadow_escape_q;
    end
    for (int l = 0; l < LENGTHS; l++) begin
      if (read_address == ADDRESS_COUNT + 8'(l)) begin
        register_read_data[6:0] = shadow_counts_q[7*l +: 7];
      end
    end
    if (read_address[7:6] == ADDRESS_SYMBOL[7:6]) begin
      register_read_data[11:0] = shadow_symbols_q[12*read_address[5:0] +: 12];
    end
    if (read_address == ADDRESS_PASSES) begin
      register_read_data = status_passes_q;
    end
    if (read_address == ADDRESS_ERRORS) begin
      register_read_data[4:0] = status_errors_q;
    end
    if (read_address == ADDRESS_DROPPED) begin
      register_read_data = dropped_q;
    end
    if (read_address == ADDRESS_STATE) begin
      register_read_data[1:0] = {commit_request_q | commit_acknowledge_sync, status_idle_q};
    end
  end

  // ==========================================================================
  // Core domain: commit handshake
  // ==========================================================================

  logic request_low_seen_q;
  logic request_open;
  logic commit_busy;
  logic copy_q;
  logic deriving_q;
  logic commit_taken_q;

  // After a core reset, a request is acknowledged without a copy until the
  // request has been seen low once. A commit that was open at the reset
  // then arms no pass, and the host commits again.
  assign request_open = commit_request_sync & ~commit_acknowledge_q;
  assign commit_busy  = copy_q | deriving_q | commit_taken_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      request_low_seen_q <= 1'b0;
    end else if (!commit_request_sync) begin
      request_low_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      commit_acknowledge_q <= 1'b0;
    end else if (!commit_request_sync) begin
      commit_acknowledge_q <= 1'b0;
    end else if (request_open && (!request_low_seen_q || (core_idle && !commit_busy))) begin
      commit_acknowledge_q <= 1'b1;
    end
  end

  // The copy follows the acknowledge by one cycle to keep the idle test off
  // the enables of the active registers. The shadow registers hold until
  // the acknowledge has returned to the ring domain.
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      copy_q <= 1'b0;
    end else begin
      copy_q <= request_open & request_low_seen_q & core_idle & ~commit_busy;
    end
  end

  // ==========================================================================
  // Core domain: active registers
  // ==========================================================================

  logic [7:0]   active_width_q;
  logic [10:0]  active_height_q;
  logic [63:0]  active_taps_q;
  logic [5:0]   active_escape_q;
  logic [83:0]  active_counts_q;
  logic [767:0] active_symbols_q;

  always_ff @(posedge core_clk) begin
    if (copy_q) begin
      active_width_q   <= shadow_width_q;
      active_height_q  <= shadow_height_q;
      active_taps_q    <= shadow_taps_q;
      active_escape_q  <= shadow_escape_q;
      active_counts_q  <= shadow_counts_q;
      active_symbols_q <= shadow_symbols_q;
    end
  end

  // ==========================================================================
  // Core domain: code derivation
  // ==========================================================================

  // One code length per cycle, from 1 to 12, after the copy. The first code
  // word saturates at 4096 and the escape search's first index at 127. Both
  // recurrences only grow, so a saturated value stays above anything a 12-bit
  // peek or a 6-bit escape index can reach. The lanes get the first index
  // modulo 128 instead, since a symbol value is looked up by index modulo 64.
  logic [3:0]   derive_length_q;
  logic [12:0]  derive_first_q;
  logic [6:0]   derive_index_q;
  logic [6:0]   derive_wrap_q;
  logic         escape_found_q;
  logic [6:0]   derive_count;
  logic [13:0]  first_sum;
  logic [12:0]  first_next;
  logic [7:0]   index_sum;
  logic [6:0]   index_next;
  logic [5:0]   escape_offset;
  logic [12:0]  escape_word;
  logic         escape_fits;
  logic         escape_here;
  logic         derive_last;

  always_comb begin
    derive_count = '0;
    for (int l = 0; l < LENGTHS; l++) begin
      if (derive_length_q == 4'(l + 1)) begin
        derive_count = active_counts_q[7*l +: 7];
      end
    end
  end

  assign first_sum  = {1'b0, derive_first_q} + {7'd0, derive_count};
  assign first_next = (first_sum >= 14'd2048) ? 13'd4096 : {first_sum[11:0], 1'b0};

  assign index_sum  = {1'b0, derive_index_q} + {1'b0, derive_count};
  assign index_next = index_sum[7] ? 7'd127 : index_sum[6:0];

  assign escape_offset = active_escape_q - derive_index_q[5:0];
  assign escape_word   = derive_first_q + {7'd0, escape_offset};
  assign escape_fits   = (escape_word >> derive_length_q) == 13'd0;
  assign escape_here   = ~escape_found_q
                       & ({1'b0, active_escape_q} >= derive_index_q)
                       & ({2'b0, active_escape_q} < index_sum);

  assign derive_last = derive_length_q == 4'd12;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      deriving_q      <= 1'b0;
      commit_taken_q  <= 1'b0;
    end else begin
      deriving_q      <= copy_q | (deriving_q & ~derive_last);
      commit_taken_q  <= deriving_q & derive_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (copy_q) begin
      derive_length_q <= 4'd1;
      derive_first_q  <= '0;
      derive_index_q  <= '0;
      derive_wrap_q   <= '0;
      escape_found_q  <= 1'b0;
    end else if (deriving_q) begin
      derive_length_q <= derive_length_q + 4'd1;
      derive_first_q  <= first_next;
      derive_index_q  <= index_next;
      derive_wrap_q   <= derive_wrap_q + derive_count;
      escape_found_q  <= escape_found_q | escape_here;
    end
  end

  // ---------------------------------------------------------------- derived values
  logic [155:0] code_first_q;
  logic [83:0]  code_index_q;
  logic [11:0]  escape_code_q;
  logic [3:0]   escape_length_q;

  for (genvar l = 0; l < LENGTHS; l++) begin : g_code
    always_ff @(posedge core_clk) begin
      if (deriving_q && derive_length_q == 4'(l + 1)) begin
        code_first_q[13*l +: 13] <= derive_first_q;
        code_index_q[7*l +: 7]   <= derive_wrap_q;
      end
    end
  end

  // Length 0 marks a table without an escape, or one whose escape code word
  // does not fit its own length and so can never match.
  always_ff @(posedge core_clk) begin
    if (copy_q) begin
      escape_code_q   <= '0;
      escape_length_q <= '0;
    end else if (deriving_q && escape_here) begin
      escape_code_q   <= escape_word[11:0];
      escape_length_q <= escape_fits ? derive_length_q : 4'd0;
    end
  end

  // ==========================================================================
  // Core domain: status handshake
  // ==========================================================================

  // Neither the holding register nor the request has a reset, so a core
  // reset never disturbs a copy that the ring domain may be making.
  logic [4:0] error_flags;

  assign error_flags = {base_errors[1] | bits_errors[3], base_errors[0], bits_errors[2:0]};

  always_ff @(posedge core_clk) begin
    status_request_q <= ~status_acknowledge_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!status_request_q && !status_acknowledge_sync) begin
      status_hold_q <= {core_idle, error_flags, pass_count};
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign commit_taken         = commit_taken_q;
  assign config_width_beats   = active_width_q;
  assign config_height        = active_height_q;
  assign config_taps          = active_taps_q;
  assign config_code_count    = active_counts_q;
  assign config_code_first    = code_first_q;
  assign config_code_index    = code_index_q;
  assign config_escape_code   = escape_code_q;
  assign config_escape_length = escape_length_q;
  assign config_symbols       = active_symbols_q;

endmodule
