// ============================================================================
// hrd_pack.sv : output beat register and skid register
// ============================================================================

module hrd_pack (
  input  logic         core_clk,
  input  logic         core_reset_east_q,
  input  logic         stall_east_q,

  input  logic         beat_push,
  input  logic [119:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_end,

  output logic [127:0] m_out_tdata,
  output logic         m_out_tvalid,
  output logic         m_out_tlast,
  output logic         m_out_tuser,
  input  logic         m_out_tready,

  output logic         pass_done_q
);

  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_reset_east_q;
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  // These two registers run through a stall, since they carry the handshake.
  // The skid register takes the refused beat when a new one arrives in the
  // same cycle. The stall that follows every refusal keeps a third beat
  // out, and the skid beat leaves first.
  logic         push;
  logic         take;

  logic         out_valid_q;
  logic [122:0] out_beat_q;
  logic         skid_valid_q;
  logic [122:0] skid_beat_q;
  logic [122:0] shown_beat;

  assign push = beat_push & ~stall_east_q;
  assign take = m_out_tvalid & m_out_tready;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (skid_valid_q) begin
        skid_valid_q <= ~take;
      end else begin
        skid_valid_q <= push & out_valid_q & ~m_out_tready;
        out_valid_q  <= push | (out_valid_q & ~take);
      end
    end
  end

  // The markers are reset so that they are never unknown beside tvalid
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      out_beat_q[122:120] <= '0;
    end else if (push) begin
      out_beat_q[122:120] <= {beat_end, beat_last, beat_first};
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      out_beat_q[119:0] <= beat_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      skid_beat_q[122:120] <= '0;
    end else if (push && out_valid_q && !m_out_tready) begin
      skid_beat_q[122:120] <= out_beat_q[122:120];
    end
  end

  always_ff @(posedge core_clk) begin
    if (push && out_valid_q && !m_out_tready) begin
      skid_beat_q[119:0] <= out_beat_q[119:0];
    end
  end

  // Valid falls with the local reset copy, so no beat leaves while the
  // packer is in reset.
  assign shown_beat   = skid_valid_q ? skid_beat_q : out_beat_q;
  assign m_out_tvalid = (out_valid_q | skid_valid_q) & ~reset_q;
  assign m_out_tdata  = {8'h00, shown_beat[119:0]};
  assign m_out_tuser  = shown_beat[120];
  assign m_out_tlast  = shown_beat[121];

  // ==========================================================================
  // Pass end
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= take & shown_beat[122];
    end
  end

endmodule
