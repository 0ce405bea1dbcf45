// ============================================================================
// hrd_line_store.sv : four line buffers and their window registers
// ============================================================================

module hrd_line_store (
  input  logic               core_clk,
  input  logic               core_reset_south_q,
  input  logic               stall_south_q,

  input  logic               commit_taken,

  // window reads from the pass control
  input  logic               window_read,
  input  logic [7:0]         window_word,
  output logic [3:0][119:0]  window_words_q,
  output logic               window_valid_q,

  // newest-row writes from the input register
  input  logic               write_request,
  input  logic [3:0]         write_mask,
  input  logic [7:0]         write_word,
  input  logic [119:0]       sample_beat_q,
  output logic               write_grant,

  output logic               line_ram_enable     [4],
  output logic               line_ram_write      [4],
  output logic [7:0]         line_ram_address    [4],
  output logic [127:0]       line_ram_write_data [4],
  input  logic [127:0]       line_ram_read_data  [4]
);

  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_reset_south_q;
  end

  logic run;

  assign run = ~stall_south_q;

  // ==========================================================================
  // Buffer access
  // ==========================================================================

  // A window read takes all four buffers, and a pending write waits for the
  // next cycle without a read. The write data is not copied: fill rows meet
  // no reads, and later beats are taken at least seven cycles apart, so
  // sample_beat_q still holds the word when the write is granted.
  logic read_go;

  assign read_go     = run & window_read;
  assign write_grant = run & write_request & ~window_read;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_ram_enable[i]     = read_go | (write_grant & write_mask[i]);
      line_ram_write[i]      = ~window_read;
      line_ram_address[i]    = window_read ? window_word : write_word;
      line_ram_write_data[i] = {8'h00, sample_beat_q};
    end
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================

  // Read data stays on the macro outputs through stalled cycles, since a
  // stalled cycle gives the macro no clock edge.
  logic window_pending_q;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      window_pending_q <= 1'b0;
      window_valid_q   <= 1'b0;
    end else if (run) begin
      window_pending_q <= window_read;
      window_valid_q   <= ~commit_taken & ~window_read & (window_valid_q | window_pending_q);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [7:0] unused_read_data;

    assign unused_read_data = line_ram_read_data[i][127:120];

    always_ff @(posedge core_clk) begin
      if (run && window_pending_q) begin
        window_words_q[i] <= line_ram_read_data[i][119:0];
      end
    end
  end

endmodule
