// ============================================================================
// hrd_ring_node.sv : register ring node
// ============================================================================

module hrd_ring_node (
  input  logic        clk,
  input  logic        reset,

  // ---------------------------------------------------------------- ring
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic [15:0] out_data,

  // ---------------------------------------------------------------- register access
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  output logic [7:0]  register_read_address,
  input  logic [15:0] register_read_data
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Frame assembly
  // ==========================================================================

  logic        header_word;
  logic        data_word;
  logic        header_valid_q;
  logic [15:0] header_q;

  assign header_word = in_valid & in_sop;
  assign data_word   = in_valid & ~in_sop;

  // A new header replaces a pending one, and a data word with no header
  // pending is dropped.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      header_valid_q <= 1'b0;
    end else if (header_word) begin
      header_valid_q <= 1'b1;
    end else if (data_word) begin
      header_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      header_q <= in_data;
    end
  end

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  logic [3:0]  header_hop;
  logic        header_read;
  logic        header_response;
  logic        frame_done;
  logic        frame_taken;
  logic        frame_write;
  logic        frame_sent;
  logic [15:0] forward_header;
  logic [15:0] response_header;
  logic [15:0] sent_header;
  logic [15:0] sent_data;

  assign header_hop      = header_q[15:12];
  assign header_read     = header_q[11];
  assign header_response = header_q[10];

  assign frame_done  = data_word & header_valid_q;
  assign frame_taken = ~header_response & (header_hop == 4'd0);
  assign frame_write = frame_done & frame_taken & ~header_read;
  assign frame_sent  = frame_done & ~(frame_taken & ~header_read);

  // Responses pass unchanged. Other frames lose one hop.
  assign forward_header  = header_response ? header_q : {header_hop - 4'd1, header_q[11:0]};
  assign response_header = {4'd0, 1'b1, 1'b1, header_q[9:0]};

  assign sent_header = frame_taken ? response_header    : forward_header;
  assign sent_data   = frame_taken ? register_read_data : in_data;

  assign register_read_address = header_q[7:0];

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic        write_q;
  logic [7:0]  write_address_q;
  logic [15:0] write_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_q <= 1'b0;
    end else begin
      write_q <= frame_write;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_write) begin
      write_address_q <= header_q[7:0];
      write_data_q    <= in_data;
    end
  end

  assign register_write      = write_q;
  assign register_address    = write_address_q;
  assign register_write_data = write_data_q;

  // ==========================================================================
  // Output words
  // ==========================================================================

  // The header leaves in the cycle after the data word arrived and the data
  // word in the cycle after that. The next frame's header can leave no
  // earlier than the cycle after, so the two slots never collide.
  logic        out_valid_q;
  logic        out_sop_q;
  logic [15:0] out_data_q;
  logic        second_pending_q;
  logic [15:0] second_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q      <= 1'b0;
      out_sop_q        <= 1'b0;
      second_pending_q <= 1'b0;
    end else begin
      out_valid_q      <= frame_sent | second_pending_q;
      out_sop_q        <= frame_sent;
      second_pending_q <= frame_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_sent) begin
      out_data_q    <= sent_header;
      second_data_q <= sent_data;
    end else if (second_pending_q) begin
      out_data_q    <= second_data_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_sop   = out_sop_q;
  assign out_data  = out_data_q;

endmodule
