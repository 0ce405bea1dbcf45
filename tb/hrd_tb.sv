// ============================================================================
// hrd_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module hrd_tb;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int BASE_DEPTH    = 8192;
  localparam int BITS_DEPTH    = 32768;
  localparam int OUT_DEPTH     = 32768;
  localparam int PROGRAM_DEPTH = 2048;
  localparam int ERROR_LIMIT   = 12;
  localparam int WAIT_LIMIT    = 200000;
  localparam int EXTRA_WINDOWS = 3;

  // targets of the specification, section 7.4
  localparam int SAMPLES_PER_KCYCLE_MIN    = 5940;
  localparam int CODED_PER_LANE_KCYCLE_MIN = 990;
  localparam int LATENCY_MAX_CYCLES        = 12;
  localparam int PASS_GAP_MAX_CYCLES       = 2000;

  // program operations
  localparam int OP_FRAME        = 8'h01;
  localparam int OP_POLL         = 8'h02;
  localparam int OP_HEADER_ONLY  = 8'h03;
  localparam int OP_DATA_ONLY    = 8'h04;
  localparam int OP_RING_IDLE    = 8'h05;
  localparam int OP_RING_RESET   = 8'h06;
  localparam int OP_CORE_RESET   = 8'h07;
  localparam int OP_WAIT_CORE    = 8'h08;
  localparam int OP_WAIT_OUT     = 8'h09;
  localparam int OP_BASE_CONTROL = 8'h0A;
  localparam int OP_BITS_CONTROL = 8'h0B;
  localparam int OP_SINK_CONTROL = 8'h0C;
  localparam int OP_EXPECT_QUIET = 8'h0D;
  localparam int OP_EXPECT_HELD  = 8'h0E;
  localparam int OP_END          = 8'h0F;
  localparam int OP_SPLIT_CHECK  = 8'h10;
  localparam int OP_VALUE        = 8'h11;

  // source modes
  localparam int STOP   = 0;
  localparam int ALWAYS = 1;
  localparam int RANDOM = 2;

  // sink modes
  localparam int READY          = 0;
  localparam int RANDOM_READY   = 1;
  localparam int WAIT_FOR_VALID = 2;
  localparam int REFUSALS       = 3;
  localparam int HOLD           = 4;
  localparam int HOLD_AT        = 5;

  localparam int KEEP_POINTER = 24'hFFFFFF;

  // further window flags, with the window's name in bits 15:8
  localparam int TARGET_SAMPLES    = 0;
  localparam int TARGET_CODED      = 1;
  localparam int WINDOW_ESCAPES    = 1;
  localparam int WINDOW_TWO_THIRDS = 2;
  localparam int WINDOW_WORD_EDGE  = 3;

  // expected output beat flags
  localparam int FLAG_TLAST    = 0;
  localparam int FLAG_TUSER    = 1;
  localparam int FLAG_PASS_END = 2;
  localparam int FLAG_LATENCY  = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period;
  real ring_period;
  real core_skew;
  real ring_skew;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) begin
      ring_period = 10.0;
    end

    // Inputs change a quarter period after the edge, clear of the
    // design's gated clocks, which rise a few evaluation steps later.
    core_skew = core_period / 4.0;
    ring_skew = ring_period / 4.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts at an odd phase, so its edges fall between core edges.
  initial begin
    #(3.3);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [127:0] s_base_tdata  = '0;
  logic         s_base_tvalid = 1'b0;
  logic         s_base_tlast  = 1'b0;
  logic         s_base_tuser  = 1'b0;
  logic         s_base_tready;

  logic [127:0] s_bits_tdata  = '0;
  logic         s_bits_tvalid = 1'b0;
  logic         s_bits_tlast  = 1'b0;
  logic         s_bits_tuser  = 1'b0;
  logic         s_bits_tready;

  logic [127:0] m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic         m_out_tready = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop   = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [15:0]  ring_out_data;

  logic [7:0]   scan_out;

  trembler_hrd dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_base_tdata   (s_base_tdata),
    .s_base_tvalid  (s_base_tvalid),
    .s_base_tlast   (s_base_tlast),
    .s_base_tuser   (s_base_tuser),
    .s_base_tready  (s_base_tready),
    .s_bits_tdata   (s_bits_tdata),
    .s_bits_tvalid  (s_bits_tvalid),
    .s_bits_tlast   (s_bits_tlast),
    .s_bits_tuser   (s_bits_tuser),
    .s_bits_tready  (s_bits_tready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tlast    (m_out_tlast),
    .m_out_tuser    (m_out_tuser),
    .m_out_tready   (m_out_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  string test_name;
  string case_folder;

  logic [131:0] base_memory    [BASE_DEPTH];
  logic [131:0] bits_memory    [BITS_DEPTH];
  logic [151:0] out_memory     [OUT_DEPTH];
  logic [95:0]  program_memory [PROGRAM_DEPTH];
  logic [31:0]  counts         [8 + 4 * EXTRA_WINDOWS];

  int base_count;
  int bits_count;
  int out_count;
  int program_count;
  int coded_count;
  int watchdog_limit;
  int window_first;
  int window_last;
  int extra_first [EXTRA_WINDOWS];
  int extra_last  [EXTRA_WINDOWS];
  int extra_coded [EXTRA_WINDOWS];
  int extra_flags [EXTRA_WINDOWS];

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int  error_count = 0;
  int  core_cycle  = 0;
  bit  checking    = 1'b0;

  // A Verilator build stops at the first $error, so every mismatch is
  // printed and counted here, and the run ends with BENCH FAIL after them.
  task automatic report(input string message);
    error_count++;
    $display("[%0d] ERROR %s", core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_run("error limit reached");
    end
  endtask

  task automatic finish_run(input string reason);
    $display("[%0d] run %s ends: %s", core_cycle, test_name, reason);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_limit && watchdog_limit > 0) begin
      report("watchdog: the run exceeded its cycle limit");
      finish_run("watchdog");
    end
  end

  // ==========================================================================
  // Sources
  // ==========================================================================

  int base_pointer      = 0;
  int base_mode         = STOP;
  int base_probability  = 256;
  int base_limit        = 0;
  int base_jump         = -1;
  int base_accepted     = 0;
  int base_accept_cycle [BASE_DEPTH];

  int bits_pointer      = 0;
  int bits_mode         = STOP;
  int bits_probability  = 256;
  int bits_limit        = 0;
  int bits_jump         = -1;
  int bits_accepted     = 0;

  function automatic bit may_offer(input int mode, input int probability,
                                   input int pointer, input int count,
                                   input int limit);
    if (mode == STOP || pointer >= count) begin
      return 1'b0;
    end
    if (limit > 0 && pointer >= limit) begin
      return 1'b0;
    end
    if (mode == RANDOM) begin
      return ($urandom % 256) < probability;
    end
    return 1'b1;
  endfunction

  // A beat once offered is held until taken, and a jump waits for that.
  always @(posedge core_clk) begin
    if (s_base_tvalid && s_base_tready) begin
      base_accept_cycle[base_pointer] = core_cycle;
      base_pointer = base_pointer + 1;
      base_accepted = base_accepted + 1;
    end
    if (!(s_base_tvalid && !s_base_tready)) begin
      if (base_jump >= 0) begin
        base_pointer = base_jump;
        base_jump = -1;
      end
      if (may_offer(base_mode, base_probability, base_pointer, base_count,
                    base_limit)) begin
        s_base_tvalid <= #(core_skew) 1'b1;
        s_base_tdata  <= #(core_skew) base_memory[base_pointer][127:0];
        s_base_tlast  <= #(core_skew) base_memory[base_pointer][128];
        s_base_tuser  <= #(core_skew) base_memory[base_pointer][129];
      end else begin
        s_base_tvalid <= #(core_skew) 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (s_bits_tvalid && s_bits_tready) begin
      bits_pointer = bits_pointer + 1;
      bits_accepted = bits_accepted + 1;
    end
    if (!(s_bits_tvalid && !s_bits_tready)) begin
      if (bits_jump >= 0) begin
        bits_pointer = bits_jump;
        bits_jump = -1;
      end
      if (may_offer(bits_mode, bits_probability, bits_pointer, bits_count,
                    bits_limit)) begin
        s_bits_tvalid <= #(core_skew) 1'b1;
        s_bits_tdata  <= #(core_skew) bits_memory[bits_pointer][127:0];
        s_bits_tlast  <= #(core_skew) bits_memory[bits_pointer][128];
        s_bits_tuser  <= #(core_skew) bits_memory[bits_pointer][129];
      end else begin
        s_bits_tvalid <= #(core_skew) 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sink
  // ==========================================================================

  int sink_mode        = READY;
  int sink_setting     = 256;
  int refusal_left     = 0;
  int acceptance_left  = 0;
  bit sink_holding     = 1'b0;

  always @(posedge core_clk) begin
    case (sink_mode)
      READY: begin
        m_out_tready <= #(core_skew) 1'b1;
      end
      RANDOM_READY: begin
        m_out_tready <= #(core_skew) ($urandom % 256) < sink_setting;
      end
      WAIT_FOR_VALID: begin
        m_out_tready <= #(core_skew) m_out_tvalid && !m_out_tready;
      end
      REFUSALS: begin
        if (refusal_left > 0) begin
          m_out_tready <= #(core_skew) 1'b0;
          refusal_left = refusal_left - 1;
        end else if (acceptance_left > 0) begin
          m_out_tready <= #(core_skew) 1'b1;
          acceptance_left = acceptance_left - 1;
        end else begin
          m_out_tready <= #(core_skew) 1'b0;
          if (sink_setting == 0) begin
            refusal_left    = ($urandom % 4 == 0) ? 1 + $urandom % 2 : 0;
            acceptance_left = 1 + $urandom % 6;
          end else begin
            case ($urandom % 5)
              0:       refusal_left = 0;
              1:       refusal_left = 1;
              2:       refusal_left = 4;
              3:       refusal_left = 16;
              default: refusal_left = 39;
            endcase
            acceptance_left = 1 + $urandom % 30;
          end
        end
      end
      // Ready until beat sink_setting is offered, then held. The checker
      // counts out_pointer at the same edge, so it is read a little later.
      HOLD_AT: begin
        fork
          begin
            #(core_skew / 2.0);
            if (out_pointer >= sink_setting) begin
              sink_holding = 1'b1;
            end
            m_out_tready <= #(core_skew / 2.0) !sink_holding;
          end
        join_none
      end
      default: begin
        m_out_tready <= #(core_skew) 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Output checker and figures
  // ==========================================================================

  int  out_pointer       = 0;
  bit  valid_seen        = 1'b0;
  int  valid_seen_cycle  = 0;
  int  latency_max       = -1;
  int  latency_beats     = 0;
  int  window_start      = -1;
  int  window_cycles     = -1;
  int  extra_start       [EXTRA_WINDOWS];
  int  extra_cycles      [EXTRA_WINDOWS];
  int  last_end_cycle    = -1;
  int  commits_at_end    = 0;
  int  passes_seen       = 0;
  int  gap_max           = -1;
  int  commit_count      = 0;
  int  refused_cycles    = 0;
  int  beat_latency      [OUT_DEPTH];

  always @(posedge core_clk) begin
    logic [151:0] expected;
    int           latency;

    if (checking && m_out_tvalid && !valid_seen) begin
      valid_seen       = 1'b1;
      valid_seen_cycle = core_cycle;
    end
    if (checking && m_out_tvalid && !m_out_tready) begin
      refused_cycles++;
    end

    if (checking && m_out_tvalid && m_out_tready) begin
      if (out_pointer >= out_count) begin
        report($sformatf("m_out beat %0d is more than the %0d expected",
                         out_pointer, out_count));
      end else begin
        expected = out_memory[out_pointer];
        if (m_out_tdata !== expected[127:0]
            || m_out_tlast !== expected[148 + FLAG_TLAST]
            || m_out_tuser !== expected[148 + FLAG_TUSER]) begin
          report($sformatf("m_out beat %0d: got %032h last %0b user %0b, expected %032h last %0b user %0b",
                           out_pointer, m_out_tdata, m_out_tlast, m_out_tuser,
                           expected[127:0], expected[148 + FLAG_TLAST],
                           expected[148 + FLAG_TUSER]));
        end

        // latency of section 7.3
        if (expected[148 + FLAG_LATENCY]) begin
          if (base_accept_cycle[expected[147:128]] < 0) begin
            report($sformatf("m_out beat %0d left before sample beat %0d was accepted",
                             out_pointer, expected[147:128]));
          end else begin
            latency = valid_seen_cycle - base_accept_cycle[expected[147:128]];
            beat_latency[out_pointer] = latency;
            latency_beats++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
          end
        end

        // measured window
        if (out_pointer == window_first) begin
          window_start = core_cycle;
        end
        if (out_pointer == window_last && window_start >= 0) begin
          window_cycles = core_cycle - window_start + 1;
        end
        for (int k = 0; k < EXTRA_WINDOWS; k++) begin
          if (out_pointer == extra_first[k]) begin
            extra_start[k] = core_cycle;
          end
          if (out_pointer == extra_last[k] && extra_start[k] >= 0) begin
            extra_cycles[k] = core_cycle - extra_start[k] + 1;
          end
        end

        // gap before a pass
        if (expected[148 + FLAG_TUSER]) begin
          if (last_end_cycle >= 0) begin
            if (core_cycle - last_end_cycle > gap_max) begin
              gap_max = core_cycle - last_end_cycle;
            end
            if (test_name == "passes" && commits_at_end < passes_seen + 1) begin
              report($sformatf("pass %0d: its commit was not open before the previous pass ended",
                               passes_seen));
            end
          end
        end
        if (expected[148 + FLAG_PASS_END]) begin
          last_end_cycle = core_cycle;
          commits_at_end = commit_count;
          passes_seen++;
        end
      end
      out_pointer++;
      valid_seen = 1'b0;
    end
  end

  // Latency by beat class for each pass, as a note. The last two row pairs
  // of a pass are the ones paced by the repeated bottom rows.
  task automatic print_latency_classes();
    string names [6];
    int    count [6];
    int    lowest [6];
    int    highest [6];
    int    first;
    int    row_beats;
    int    row_pairs;
    int    position;
    int    group;

    names[0] = "upper rows, row start  ";
    names[1] = "upper rows, interior   ";
    names[2] = "upper rows, row end    ";
    names[3] = "bottom rows, row start ";
    names[4] = "bottom rows, interior  ";
    names[5] = "bottom rows, row end   ";
    first = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_memory[i][148 + FLAG_PASS_END]) begin
        row_beats = 0;
        for (int j = first; j <= i && row_beats == 0; j++) begin
          if (out_memory[j][148 + FLAG_TLAST]) begin
            row_beats = j - first + 1;
          end
        end
        if (row_beats == 0 || (i - first + 1) % row_beats != 0) begin
          $display("note: beats %0d to %0d do not form whole row pairs, no latency classes",
                   first, i);
        end else begin
          row_pairs = (i - first + 1) / row_beats;
          for (int k = 0; k < 6; k++) begin
            count[k]   = 0;
            lowest[k]  = 1 << 30;
            highest[k] = -1;
          end
          for (int j = first; j <= i; j++) begin
            if (beat_latency[j] >= 0) begin
              position = (j - first) % row_beats;
              group = ((j - first) / row_beats >= row_pairs - 2) ? 3 : 0;
              if (position == row_beats - 1) begin
                group += 2;
              end else if (position > 0) begin
                group += 1;
              end
              count[group]++;
              if (beat_latency[j] < lowest[group]) begin
                lowest[group] = beat_latency[j];
              end
              if (beat_latency[j] > highest[group]) begin
                highest[group] = beat_latency[j];
              end
            end
          end
          $display("note: latency of the pass at WB %0d, %0d row pairs of %0d beats",
                   row_beats / 4, row_pairs, row_beats);
          for (int k = 0; k < 6; k++) begin
            if (count[k] > 0) begin
              $display("note:   %s %5d beats, %2d to %2d cycles",
                       names[k], count[k], lowest[k], highest[k]);
            end
          end
        end
        first = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Port assertions
  // ==========================================================================

  // History of core_rst_n: bit i is high when the pin was low at the edge
  // i + 1 cycles before the current one. The pin register and two levels of
  // copies put a unit's reset three edges after the pin, so readies and
  // m_out_tvalid are low at an edge three edges after one that sampled the
  // pin low.
  logic [3:0]   core_reset_history = '1;
  logic [3:0]   ring_reset_history = '1;
  logic         out_held = 1'b0;
  logic [129:0] out_held_beat;

  always @(posedge core_clk) begin
    if (checking) begin
      assert (!(core_reset_history[2] && s_base_tvalid && s_base_tready))
        else report("s_base accepted a beat while its logic was in reset");
      assert (!(core_reset_history[2] && s_bits_tvalid && s_bits_tready))
        else report("s_bits accepted a beat while its logic was in reset");
      assert (!(core_reset_history[2] && m_out_tvalid))
        else report("m_out_tvalid high while the packer was in reset");
      if (out_held && core_reset_history[3:0] == 4'b0000) begin
        assert (m_out_tvalid && {m_out_tlast, m_out_tuser, m_out_tdata} == out_held_beat)
          else report("m_out dropped or changed a refused beat");
      end

      // stall reaches both readies in the next cycle, reset or not
      assert (!(out_held && s_base_tready))
        else report("s_base_tready high in the cycle after a refused output beat");
      assert (!(out_held && s_bits_tready))
        else report("s_bits_tready high in the cycle after a refused output beat");
    end
    out_held      <= m_out_tvalid && !m_out_tready;
    out_held_beat <= {m_out_tlast, m_out_tuser, m_out_tdata};
    core_reset_history <= {core_reset_history[2:0], ~core_rst_n};
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      assert (!(ring_reset_history[1] && ring_out_valid))
        else report("ring_out_valid high while the ring node was in reset");
    end
    ring_reset_history <= {ring_reset_history[2:0], ~ring_rst_n};
  end

  // ==========================================================================
  // Neighbour node
  // ==========================================================================

  // A behavioural second node downstream of the design, as on the chip.
  logic        neighbour_pending = 1'b0;
  logic [15:0] neighbour_header  = '0;
  logic        neighbour_valid   = 1'b0;
  logic        neighbour_sop     = 1'b0;
  logic [15:0] neighbour_data    = '0;
  logic        neighbour_second  = 1'b0;
  logic [15:0] neighbour_word    = '0;
  logic [15:0] neighbour_registers [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      neighbour_registers[i] = '0;
    end
  end

  always @(posedge ring_clk) begin
    neighbour_valid  <= 1'b0;
    neighbour_sop    <= 1'b0;
    neighbour_second <= 1'b0;
    if (neighbour_second) begin
      neighbour_valid <= 1'b1;
      neighbour_data  <= neighbour_word;
    end
    if (ring_out_valid && ring_out_sop) begin
      neighbour_pending <= 1'b1;
      neighbour_header  <= ring_out_data;
    end else if (ring_out_valid && neighbour_pending) begin
      neighbour_pending <= 1'b0;
      if (neighbour_header[10]) begin
        neighbour_valid  <= 1'b1;
        neighbour_sop    <= 1'b1;
        neighbour_data   <= neighbour_header;
        neighbour_second <= 1'b1;
        neighbour_word   <= ring_out_data;
      end else if (neighbour_header[15:12] != 4'd0) begin
        neighbour_valid  <= 1'b1;
        neighbour_sop    <= 1'b1;
        neighbour_data   <= neighbour_header - 16'h1000;
        neighbour_second <= 1'b1;
        neighbour_word   <= ring_out_data;
      end else if (neighbour_header[11]) begin
        neighbour_valid  <= 1'b1;
        neighbour_sop    <= 1'b1;
        neighbour_data   <= {4'd0, 2'b11, 2'b00, neighbour_header[7:0]};
        neighbour_second <= 1'b1;
        neighbour_word   <= neighbour_registers[neighbour_header[7:0]];
      end else begin
        neighbour_registers[neighbour_header[7:0]] <= ring_out_data;
      end
    end else if (ring_out_valid) begin
      neighbour_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // Expected words at the design's ring output and at the neighbour's, by
  // ring cycle. A frame leaves a node one cycle after its data word arrived.
  int          ring_cycle = 0;
  logic        design_expect_valid [64];
  logic        design_expect_sop   [64];
  logic [15:0] design_expect_word  [64];
  logic [15:0] design_expect_mask  [64];
  logic        next_expect_valid   [64];
  logic        next_expect_sop     [64];
  logic [15:0] next_expect_word    [64];
  logic [15:0] next_expect_mask    [64];
  logic [15:0] design_response;

  initial begin
    for (int i = 0; i < 64; i++) begin
      design_expect_valid[i] = 1'b0;
      next_expect_valid[i]   = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    int slot;
    slot = ring_cycle % 64;
    ring_cycle <= ring_cycle + 1;
    if (checking) begin
      if (design_expect_valid[slot]) begin
        if (!ring_out_valid || ring_out_sop !== design_expect_sop[slot]
            || ((ring_out_data ^ design_expect_word[slot]) & design_expect_mask[slot]) != 16'h0) begin
          report($sformatf("ring_out at ring cycle %0d: got valid %0b sop %0b %04h, expected sop %0b %04h mask %04h",
                           ring_cycle, ring_out_valid, ring_out_sop, ring_out_data,
                           design_expect_sop[slot], design_expect_word[slot],
                           design_expect_mask[slot]));
        end
      end else if (ring_out_valid) begin
        report($sformatf("ring_out at ring cycle %0d: unexpected word sop %0b %04h",
                         ring_cycle, ring_out_sop, ring_out_data));
      end
      if (next_expect_valid[slot]) begin
        if (!neighbour_valid || neighbour_sop !== next_expect_sop[slot]
            || ((neighbour_data ^ next_expect_word[slot]) & next_expect_mask[slot]) != 16'h0) begin
          report($sformatf("ring return at ring cycle %0d: got valid %0b sop %0b %04h, expected sop %0b %04h mask %04h",
                           ring_cycle, neighbour_valid, neighbour_sop, neighbour_data,
                           next_expect_sop[slot], next_expect_word[slot],
                           next_expect_mask[slot]));
        end
      end else if (neighbour_valid) begin
        report($sformatf("ring return at ring cycle %0d: unexpected word sop %0b %04h",
                         ring_cycle, neighbour_sop, neighbour_data));
      end
    end
    if (ring_out_valid && !ring_out_sop) begin
      design_response = ring_out_data;
    end
    design_expect_valid[slot] = 1'b0;
    next_expect_valid[slot]   = 1'b0;
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================

  // Node rule of a frame: returns 1 with the frame that the node sends on.
  function automatic bit node_rule(input logic [15:0] frame_header,
                                   input logic [15:0] frame_data,
                                   input logic [15:0] response_data,
                                   output logic [15:0] out_header,
                                   output logic [15:0] out_data);
    out_header = frame_header;
    out_data   = frame_data;
    if (frame_header[10]) begin
      return 1'b1;
    end
    if (frame_header[15:12] != 4'd0) begin
      out_header = frame_header - 16'h1000;
      return 1'b1;
    end
    if (frame_header[11]) begin
      out_header = {4'd0, 2'b11, 2'b00, frame_header[7:0]};
      out_data   = response_data;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Words change a quarter period after the edge, where ring_cycle already
  // holds the number of the edge that will sample them.
  task automatic ring_word(input logic valid, input logic sop,
                           input logic [15:0] data);
    @(posedge ring_clk);
    #(ring_skew);
    ring_in_valid = valid;
    ring_in_sop   = sop;
    ring_in_data  = valid ? data : 16'h0;
  endtask

  // Sends a frame. Its data word is sampled at ring cycle data_cycle, so the
  // design sends on at data_cycle + 1 and the neighbour at data_cycle + 3.
  task automatic ring_frame(input logic [15:0] frame_header,
                            input logic [15:0] frame_data, input int gap,
                            input logic [15:0] expect_data,
                            input logic [15:0] expect_mask);
    logic [15:0] first_header;
    logic [15:0] first_data;
    logic [15:0] second_header;
    logic [15:0] second_data;
    logic [15:0] first_mask;
    int          data_cycle;
    bit          forwarded;

    ring_word(1'b1, 1'b1, frame_header);
    for (int i = 0; i < gap; i++) begin
      ring_word(1'b0, 1'b0, 16'h0);
    end
    ring_word(1'b1, 1'b0, frame_data);
    data_cycle = ring_cycle;

    if (frame_header[15:12] == 4'd0 && frame_header[11:10] == 2'b00
        && frame_header[7:0] == 8'h00 && frame_data[0]) begin
      commit_count++;
    end

    forwarded = node_rule(frame_header, frame_data, expect_data,
                          first_header, first_data);
    first_mask = (frame_header[15:12] == 4'd0 && !frame_header[10]) ? expect_mask : 16'hFFFF;
    if (forwarded) begin
      design_expect_valid[(data_cycle + 1) % 64] = 1'b1;
      design_expect_sop  [(data_cycle + 1) % 64] = 1'b1;
      design_expect_word [(data_cycle + 1) % 64] = first_header;
      design_expect_mask [(data_cycle + 1) % 64] = 16'hFFFF;
      design_expect_valid[(data_cycle + 2) % 64] = 1'b1;
      design_expect_sop  [(data_cycle + 2) % 64] = 1'b0;
      design_expect_word [(data_cycle + 2) % 64] = first_data;
      design_expect_mask [(data_cycle + 2) % 64] = first_mask;
      if (node_rule(first_header, first_data, expect_data, second_header,
                    second_data)) begin
        next_expect_valid[(data_cycle + 3) % 64] = 1'b1;
        next_expect_sop  [(data_cycle + 3) % 64] = 1'b1;
        next_expect_word [(data_cycle + 3) % 64] = second_header;
        next_expect_mask [(data_cycle + 3) % 64] = 16'hFFFF;
        next_expect_valid[(data_cycle + 4) % 64] = 1'b1;
        next_expect_sop  [(data_cycle + 4) % 64] = 1'b0;
        next_expect_word [(data_cycle + 4) % 64] = second_data;
        next_expect_mask [(data_cycle + 4) % 64] = (first_header[15:12] == 4'd0
                                                    && !first_header[10]) ? expect_mask
                                                                          : first_mask;
      end
    end
  endtask

  // Reads a register of the design until its masked value matches.
  task automatic ring_poll(input logic [15:0] frame_header,
                           input logic [15:0] expect_data,
                           input logic [15:0] expect_mask, input int timeout);
    int start;
    start = ring_cycle;
    forever begin
      ring_frame(frame_header, 16'h0, 0, 16'h0, 16'h0);
      repeat (4) ring_word(1'b0, 1'b0, 16'h0);
      if (((design_response ^ expect_data) & expect_mask) == 16'h0) begin
        break;
      end
      if (ring_cycle - start > timeout) begin
        report($sformatf("poll of register %02h timed out, last value %04h, expected %04h mask %04h",
                         frame_header[7:0], design_response, expect_data, expect_mask));
        finish_run("poll timed out");
      end
      repeat (2) ring_word(1'b0, 1'b0, 16'h0);
    end
  endtask

  // Reads a register of the design and returns its value.
  task automatic ring_read_value(input logic [7:0] address,
                                 output logic [15:0] value);
    ring_frame({8'h08, address}, 16'h0, 0, 16'h0, 16'h0);
    repeat (4) ring_word(1'b0, 1'b0, 16'h0);
    value = design_response;
  endtask

  // Writes sent back to back after a commit are dropped while the request or
  // its synchronized acknowledge is high. The dropped ones must be the first
  // of the burst, and their count must match DROPPED. With two-stage
  // synchronizers on both sides the synchronized acknowledge is still high
  // when the second write's data word arrives four ring cycles after the
  // commit's, so at least two writes are dropped.
  task automatic split_check(input int count, input logic [7:0] first_address,
                             input int dropped_before, input int first_entry);
    logic [15:0] dropped;
    logic [15:0] value;
    logic [95:0] entry;
    int          dropped_here;

    ring_read_value(8'h82, dropped);
    dropped_here = int'(dropped) - dropped_before;
    $display("[%0d] %0d of %0d writes after a commit were dropped",
             core_cycle, dropped_here, count);
    if (dropped_here < 2 || dropped_here > count) begin
      report($sformatf("DROPPED reads %0d after %0d writes on top of %0d",
                       dropped, count, dropped_before));
      dropped_here = 0;
    end
    for (int i = 0; i < count; i++) begin
      entry = program_memory[first_entry + i];
      ring_read_value(first_address + 8'(i), value);
      if (value !== (i < dropped_here ? entry[31:16] : entry[15:0])) begin
        report($sformatf("register %02h reads %04h, but with %0d writes dropped it should hold %04h",
                         first_address + 8'(i), value, dropped_here,
                         i < dropped_here ? entry[31:16] : entry[15:0]));
      end
    end
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  int first_base_after_reset;
  int first_bits_after_reset;

  task automatic wait_out(input int target);
    int start;
    start = core_cycle;
    while (out_pointer < target) begin
      @(posedge core_clk);
      if (core_cycle - start > WAIT_LIMIT) begin
        report($sformatf("waiting for m_out beat %0d timed out at beat %0d",
                         target, out_pointer));
        finish_run("wait timed out");
      end
    end
  endtask

  task automatic core_reset(input int cycles, input int jump_to);
    int base_before;
    int bits_before;
    @(posedge core_clk);
    core_rst_n <= #(core_skew) 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= #(core_skew) 1'b1;
    out_pointer    = jump_to;
    valid_seen     = 1'b0;
    last_end_cycle = -1;

    // first transfers after the release, counted from the first edge that
    // samples core_rst_n high
    base_before = base_accepted;
    bits_before = bits_accepted;
    first_base_after_reset = -1;
    first_bits_after_reset = -1;
    for (int i = 1; i <= 8; i++) begin
      @(posedge core_clk);
      #0.01;
      if (first_base_after_reset < 0 && base_accepted != base_before) begin
        first_base_after_reset = i;
      end
      if (first_bits_after_reset < 0 && bits_accepted != bits_before) begin
        first_bits_after_reset = i;
      end
      if (i == 1 && sink_mode == HOLD_AT && !out_held) begin
        report("no output beat was refused at the edge after the reset");
      end
    end
    $display("[%0d] core reset of %0d cycles: first transfers after the release edge, s_base + %0d, s_bits + %0d (-1 for none)",
             core_cycle, cycles, first_base_after_reset < 0 ? -1 : first_base_after_reset - 1,
             first_bits_after_reset < 0 ? -1 : first_bits_after_reset - 1);
  endtask

  // The pin register and the node's own copy hold the node in reset for two
  // edges after ring_rst_n rises, so the next word is sampled at the third.
  task automatic ring_reset(input int cycles);
    ring_word(1'b0, 1'b0, 16'h0);
    ring_rst_n = 1'b0;
    repeat (cycles) ring_word(1'b0, 1'b0, 16'h0);
    ring_rst_n = 1'b1;
    ring_word(1'b0, 1'b0, 16'h0);
  endtask

  task automatic run_program();
    logic [95:0] entry;
    int          code;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          start;

    for (int number = 0; number < program_count; number++) begin
      entry = program_memory[number];
      code  = int'(entry[95:88]);
      a     = int'(entry[87:64]);
      b     = int'(entry[63:48]);
      c     = int'(entry[47:32]);
      d     = int'(entry[31:16]);
      e     = int'(entry[15:0]);
      case (code)
        OP_FRAME: begin
          ring_frame(16'(b), 16'(c), a, 16'(d), 16'(e));
        end
        OP_POLL: begin
          ring_poll(16'(b), 16'(d), 16'(e), a);
        end
        OP_HEADER_ONLY: begin
          ring_word(1'b1, 1'b1, 16'(b));
        end
        OP_DATA_ONLY: begin
          ring_word(1'b1, 1'b0, 16'(c));
        end
        OP_RING_IDLE: begin
          repeat (a) ring_word(1'b0, 1'b0, 16'h0);
        end
        OP_RING_RESET: begin
          ring_reset(a);
        end
        OP_CORE_RESET: begin
          core_reset(b, a);
        end
        OP_WAIT_CORE: begin
          repeat (a) @(posedge core_clk);
        end
        OP_WAIT_OUT: begin
          wait_out(a);
        end
        OP_BASE_CONTROL: begin
          if (a != KEEP_POINTER) begin
            base_jump = a;
          end
          base_mode        = b;
          base_probability = c;
          base_limit       = d;
          if (b != STOP) begin
            $display("[%0d] s_base starts at beat %0d with %0d s_bits beats taken",
                     core_cycle, a == KEEP_POINTER ? base_pointer : a, bits_accepted);
          end
        end
        OP_BITS_CONTROL: begin
          if (a != KEEP_POINTER) begin
            bits_jump = a;
          end
          bits_mode        = b;
          bits_probability = c;
          bits_limit       = d;
        end
        OP_SINK_CONTROL: begin
          sink_mode       = b;
          sink_setting    = c;
          refusal_left    = 0;
          acceptance_left = 0;
          sink_holding    = 1'b0;
        end
        OP_EXPECT_QUIET: begin
          repeat (a) begin
            @(posedge core_clk);
            if (m_out_tvalid) begin
              report("m_out_tvalid high when no pass is armed");
              break;
            end
          end
        end
        OP_EXPECT_HELD: begin
          start = base_accepted + bits_accepted;
          repeat (a) @(posedge core_clk);
          if (base_accepted + bits_accepted != start) begin
            report("an input port accepted a beat when no pass was armed");
          end
          if (!s_base_tvalid || !s_bits_tvalid) begin
            report("the held check had no beat offered on both ports");
          end
        end
        OP_SPLIT_CHECK: begin
          split_check(a, 8'(b), c, number + 1);
          number = number + a;
        end
        OP_END: begin
          return;
        end
        default: begin
          report($sformatf("program entry %0d has unknown operation %02h",
                           number, code));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Figures of a further window, printed as notes under the window's name
  // and held to the targets that its flags select.
  task automatic print_extra_window(input int k);
    string name;
    int    beats;
    int    samples;
    int    coded;

    case (extra_flags[k] >> 8)
      WINDOW_ESCAPES:    name = "escape_run";
      WINDOW_TWO_THIRDS: name = "two_thirds";
      WINDOW_WORD_EDGE:  name = "word_edge";
      default:           name = "window";
    endcase
    if (extra_cycles[k] <= 0) begin
      report($sformatf("window %s was not complete", name));
      return;
    end
    beats   = extra_last[k] - extra_first[k] + 1;
    samples = (12 * beats * 1000) / extra_cycles[k];
    coded   = int'((longint'(extra_coded[k]) * 1000)
                   / (longint'(hrd_pkg::LANES) * extra_cycles[k]));
    $display("note: %s_samples_per_kcycle %0d", name, samples);
    $display("note: %s_coded_per_lane_kcycle %0d", name, coded);
    $display("note: %s window, %0d coded residuals and %0d beats in %0d cycles from beat %0d to %0d",
             name, extra_coded[k], beats, extra_cycles[k], extra_first[k], extra_last[k]);
    if (extra_flags[k][TARGET_SAMPLES] && samples < SAMPLES_PER_KCYCLE_MIN) begin
      report($sformatf("%s_samples_per_kcycle %0d is below its target of %0d",
                       name, samples, SAMPLES_PER_KCYCLE_MIN));
    end
    if (extra_flags[k][TARGET_CODED] && coded < CODED_PER_LANE_KCYCLE_MIN) begin
      report($sformatf("%s_coded_per_lane_kcycle %0d is below its target of %0d",
                       name, coded, CODED_PER_LANE_KCYCLE_MIN));
    end
  endtask

  initial begin
    int samples_per_kcycle;
    int coded_per_lane_kcycle;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_folder = {"tests/cases/", test_name};
    for (int i = 0; i < BASE_DEPTH; i++) begin
      base_accept_cycle[i] = -1;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      beat_latency[i] = -1;
    end

    // case files, without further windows unless counts.hex gives them
    for (int i = 0; i < 8 + 4 * EXTRA_WINDOWS; i++) begin
      counts[i] = '1;
    end
    $readmemh({case_folder, "/counts.hex"}, counts);
    base_count     = int'(counts[0]);
    bits_count     = int'(counts[1]);
    out_count      = int'(counts[2]);
    program_count  = int'(counts[3]);
    coded_count    = int'(counts[4]);
    watchdog_limit = int'(counts[5]);
    window_first   = int'(counts[6]);
    window_last    = int'(counts[7]);
    for (int k = 0; k < EXTRA_WINDOWS; k++) begin
      extra_first[k]  = int'(counts[8 + 4 * k]);
      extra_last[k]   = int'(counts[9 + 4 * k]);
      extra_coded[k]  = int'(counts[10 + 4 * k]);
      extra_flags[k]  = int'(counts[11 + 4 * k]);
      extra_start[k]  = -1;
      extra_cycles[k] = -1;
    end
    if (program_count == 0 || base_count > BASE_DEPTH || bits_count > BITS_DEPTH
        || out_count > OUT_DEPTH || program_count > PROGRAM_DEPTH) begin
      report($sformatf("case %s is missing or too large", case_folder));
      finish_run("no case");
    end
    $readmemh({case_folder, "/base.hex"}, base_memory, 0, base_count - 1);
    $readmemh({case_folder, "/bits.hex"}, bits_memory, 0, bits_count - 1);
    $readmemh({case_folder, "/out.hex"}, out_memory, 0, out_count - 1);
    $readmemh({case_folder, "/program.hex"}, program_memory, 0, program_count - 1);
    $display("run %s: %0d sample beats, %0d bitstream beats, %0d output beats, %0d lanes",
             test_name, base_count, bits_count, out_count, hrd_pkg::LANES);

    // both resets from the start
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b1;
    @(posedge core_clk);
    core_rst_n <= #(core_skew) 1'b1;
    repeat (8) @(posedge core_clk);
    checking = 1'b1;

    run_program();

    repeat (40) @(posedge core_clk);
    if (out_pointer != out_count) begin
      report($sformatf("%0d of %0d expected m_out beats arrived", out_pointer, out_count));
    end

    // figures and their targets
    if (test_name == "workload") begin
      if (window_cycles <= 0) begin
        report("no complete pass to measure");
      end else begin
        samples_per_kcycle = (12 * (window_last - window_first + 1) * 1000) / window_cycles;
        $display("FIGURE samples_per_kcycle %0d", samples_per_kcycle);
        $display("note: %0d beats in %0d cycles", window_last - window_first + 1,
                 window_cycles);
        if (samples_per_kcycle < SAMPLES_PER_KCYCLE_MIN) begin
          report($sformatf("samples_per_kcycle %0d is below its target of %0d",
                           samples_per_kcycle, SAMPLES_PER_KCYCLE_MIN));
        end
      end
    end
    if (test_name == "dense") begin
      if (window_cycles <= 0) begin
        report("no complete window to measure");
      end else begin
        coded_per_lane_kcycle = int'((longint'(coded_count) * 1000)
                                     / (longint'(hrd_pkg::LANES) * window_cycles));
        $display("FIGURE coded_per_lane_kcycle %0d", coded_per_lane_kcycle);
        $display("note: %0d coded residuals in %0d cycles from beat %0d to %0d",
                 coded_count, window_cycles, window_first, window_last);
        if (coded_per_lane_kcycle < CODED_PER_LANE_KCYCLE_MIN) begin
          report($sformatf("coded_per_lane_kcycle %0d is below its target of %0d",
                           coded_per_lane_kcycle, CODED_PER_LANE_KCYCLE_MIN));
        end
      end
    end
    for (int k = 0; k < EXTRA_WINDOWS; k++) begin
      if (extra_first[k] >= 0) begin
        print_extra_window(k);
      end
    end
    if (test_name == "latency") begin
      if (latency_beats == 0) begin
        report("no beat was measured");
      end else begin
        $display("FIGURE latency_max_cycles %0d", latency_max);
        $display("note: %0d beats measured", latency_beats);
        print_latency_classes();
        if (latency_max > LATENCY_MAX_CYCLES) begin
          report($sformatf("latency_max_cycles %0d is above its target of %0d",
                           latency_max, LATENCY_MAX_CYCLES));
        end
      end
    end
    if (test_name == "stalls") begin
      $display("note: %0d of %0d output beats checked, %0d cycles with a beat refused",
               out_pointer, out_count, refused_cycles);
    end
    if (test_name == "passes") begin
      if (gap_max < 0) begin
        report("no gap between passes was measured");
      end else begin
        $display("FIGURE pass_gap_cycles %0d", gap_max);
        if (gap_max > PASS_GAP_MAX_CYCLES) begin
          report($sformatf("pass_gap_cycles %0d is above its target of %0d",
                           gap_max, PASS_GAP_MAX_CYCLES));
        end
      end
    end

    finish_run("end of program");
  end

endmodule
