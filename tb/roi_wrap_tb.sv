// Tag wrap over an undecided slot
`timescale 1ns/1ps

module roi_wrap_tb;
  import roi_model_pkg::*;

  localparam real LINK_PERIOD = 6.666;
  localparam real LINK_PHASE = 1.3;
  localparam int LANE_WORDS = 4096;
  localparam int LANE_FRAMES = 16;
  localparam int QUIET_CYCLES = 400;
  localparam int DRAIN_LIMIT = 8000;

  // Codes of gain 01, whose results equal the codes at reset settings
  localparam int FIRST_CODE = 1500;
  localparam int UNDECIDED_CODE = 300;
  localparam int WRAP_CODE = 2500;
  localparam int REUSED_CODE = 5000;
  localparam int QUADRANT_STEP = 16;

  // Counters in the header of the reused tag
  // One slot is released at the wrap and nothing is overwritten. Each of the
  // 32,766 one-word frames is broken and dropped, which wraps to 254.
  localparam logic [7:0] LOST_EXPECTED = 8'd1;
  localparam logic [7:0] DROPPED_EXPECTED = 8'((TAG_COUNT - 2) % 256);
  localparam logic [7:0] IGNORED_EXPECTED = 8'd0;
  localparam logic [7:0] BAD_EXPECTED = 8'd0;

  // The first frame after a link reset that overlapped a core reset may carry
  // either discard value, so that bit is left out of the header check.
  localparam logic [31:0] HEADER_MASK = ~(32'd1 << 21);

  real core_period = 8.333;
  real core_high;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [127:0] pix_data [4] = '{default: '0};
  logic dec_valid = 1'b0;
  logic [15:0] dec_data = '0;
  logic [3:0] lane_ready = 4'b1111;
  wire [19:0] scan_out;
  wire [3:0] lane_valid;
  wire [3:0] lane_last;
  wire [31:0] lane_data [4];

  roi_top dut (
    .core_clk    (core_clk),
    .link_clk    (link_clk),
    .core_rst_n  (core_rst_n),
    .link_rst_n  (link_rst_n),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_q0_data (pix_data[0]),
    .pix_q1_data (pix_data[1]),
    .pix_q2_data (pix_data[2]),
    .pix_q3_data (pix_data[3]),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dl_valid    (1'b0),
    .dl_data     (16'h0000),
    .lane0_valid (lane_valid[0]),
    .lane0_data  (lane_data[0]),
    .lane0_last  (lane_last[0]),
    .lane0_ready (lane_ready[0]),
    .lane1_valid (lane_valid[1]),
    .lane1_data  (lane_data[1]),
    .lane1_last  (lane_last[1]),
    .lane1_ready (lane_ready[1]),
    .lane2_valid (lane_valid[2]),
    .lane2_data  (lane_data[2]),
    .lane2_last  (lane_last[2]),
    .lane2_ready (lane_ready[2]),
    .lane3_valid (lane_valid[3]),
    .lane3_data  (lane_data[3]),
    .lane3_last  (lane_last[3]),
    .lane3_ready (lane_ready[3]),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  int core_cycle = 0;
  int core_high_edges = 0;
  int frame_starts = 0;
  int start_tag [int];
  int errors = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_high);
      core_clk = ~core_clk;
      #(core_period - core_high);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(LINK_PHASE);
    forever begin
      #(LINK_PERIOD / 2.0);
      link_clk = ~link_clk;
    end
  end

  initial begin
    #2000000;
    $display("MISMATCH watchdog: the wrap bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Count cycles and the frame starts that the pins give
  // A pin is sampled from the fourth rising edge after the core reset ends.
  always @(posedge core_clk) begin
    core_cycle++;
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
    if (core_high_edges >= 4 && pix_valid && pix_sof) begin
      start_tag[core_cycle] = frame_starts % TAG_COUNT;
      frame_starts++;
    end
  end

  // Drive scheduled decisions
  logic [15:0] decision_at [int];

  always @(negedge core_clk) begin
    if (decision_at.exists(core_cycle + 1)) begin
      dec_valid = 1'b1;
      dec_data = decision_at[core_cycle + 1];
    end
    else begin
      dec_valid = 1'b0;
      dec_data = '0;
    end
  end

  function automatic void decide(int cycle, bit accept, int tag);
    if (cycle <= core_cycle + 1) begin
      $display("MISMATCH stimulus: decision for cycle %0d scheduled at cycle %0d", cycle, core_cycle);
      errors++;
    end
    decision_at[cycle] = {accept, 15'(tag)};
  endfunction

  // Collect the lane words, frame by frame
  // Fixed arrays with counts hold the words, because Verilator 5.046 pushes
  // into the wrong queue of an array of queues indexed by a variable.
  logic [31:0] lane_word [4][LANE_WORDS];
  int lane_word_count [4];
  int lane_frame_end [4][LANE_FRAMES];
  int lane_frame_count [4];
  int last_transfer_cycle = 0;

  always @(posedge link_clk) begin
    for (int q = 0; q < 4; q++)
      if (link_rst_n && lane_valid[q] === 1'b1 && lane_ready[q]) begin
        if (lane_word_count[q] < LANE_WORDS)
          lane_word[q][lane_word_count[q]] = lane_data[q];
        lane_word_count[q]++;
        last_transfer_cycle = core_cycle;
        if (lane_last[q] === 1'b1) begin
          if (lane_frame_count[q] < LANE_FRAMES)
            lane_frame_end[q][lane_frame_count[q]] = lane_word_count[q];
          lane_frame_count[q]++;
        end
      end
  end

  function automatic int frame_begin(int q, int frame);
    return frame == 0 ? 0 : lane_frame_end[q][frame - 1];
  endfunction

  function automatic int frame_tag(int q, int frame);
    return int'(lane_word[q][frame_begin(q, frame)][14:0]);
  endfunction

  // Drive pins for a given cycle
  // Pins change at the falling edge before the rising edge that samples them.
  task automatic drive_for(int cycle);
    if (core_cycle >= cycle) begin
      $display("MISMATCH stimulus: cycle %0d is already past at cycle %0d", cycle, core_cycle);
      errors++;
    end
    while (core_cycle < cycle - 1)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // Send a frame of one gain 01 code a quadrant, or its first words only
  task automatic send_frame(int cycle, int code, int words = 128);
    drive_for(cycle);
    for (int w = 0; w < words; w++) begin
      pix_valid = 1'b1;
      pix_sof = w == 0;
      for (int q = 0; q < 4; q++)
        pix_data[q] = {8{2'b01, 14'(code + QUADRANT_STEP * q)}};
      @(negedge core_clk);
    end
    pix_valid = 1'b0;
    pix_sof = 1'b0;
  endtask

  // Check that a frame start got the tag that the case needs
  function automatic void expect_tag(int cycle, int tag, string name);
    if (!start_tag.exists(cycle) || start_tag[cycle] != tag) begin
      $display("MISMATCH stimulus: %s at cycle %0d has tag %0d, expected %0d", name, cycle,
               start_tag.exists(cycle) ? start_tag[cycle] : -1, tag);
      errors++;
    end
  endfunction

  // Payload bit, counted from bit 63 of the first payload word
  function automatic bit payload_bit(int q, int first, int index);
    logic [31:0] word = lane_word[q][first + index / 32];
    return word[31 - index % 32];
  endfunction

  function automatic int payload_field(int q, int first, int index, int width);
    int value = 0;
    for (int b = 0; b < width; b++)
      value = (value << 1) | int'(payload_bit(q, first, index + b));
    return value;
  endfunction

  // Check the frame of the reused tag on one lane
  task automatic check_reused(int q, int frame);
    int first = frame_begin(q, frame);
    int words = lane_frame_end[q][frame] - first;
    int payload_words = (words - 4) / 2;
    int code = REUSED_CODE + QUADRANT_STEP * q;
    int old_code = UNDECIDED_CODE + QUADRANT_STEP * q;
    int width = field_width(code);
    int width_code;
    int field;
    int wrong_fields = 0;
    int old_fields = 0;
    int differences = 0;
    logic [31:0] header0;
    logic [31:0] header1;
    logic [31:0] trailer;
    logic [15:0] samples [PIXELS];
    logic [15:0] pedestals [PIXELS];
    payload_q_t expected;
    lane_q_t frame_words;
    bit unknown;

    // Check the frame length and the headers
    if (words < 6 || words % 2 != 0 || lane_frame_end[q][frame] > LANE_WORDS) begin
      $display("MISMATCH lane %0d: frame with tag 1 has %0d words, expected an even count of at least 6", q, words);
      errors++;
      return;
    end
    header0 = lane_word[q][first];
    header1 = lane_word[q][first + 1];
    if ((header0 & HEADER_MASK) != ({8'hA5, 2'(q), 1'b0, 6'b0, 15'd1} & HEADER_MASK)) begin
      $display("MISMATCH lane %0d: H0 0x%08x, expected 0x%08x apart from the discard bit", q, header0,
               {8'hA5, 2'(q), 1'b0, 6'b0, 15'd1});
      errors++;
    end
    if (header1[31:24] != LOST_EXPECTED) begin
      $display("MISMATCH lane %0d: H1 lost count %0d, expected %0d for the slot released at the wrap", q,
               header1[31:24], LOST_EXPECTED);
      errors++;
    end
    if (header1[23:0] != {DROPPED_EXPECTED, IGNORED_EXPECTED, BAD_EXPECTED}) begin
      $display("MISMATCH lane %0d: H1 dropped %0d, ignored %0d, bad packets %0d, expected %0d, %0d and %0d", q,
               header1[23:16], header1[15:8], header1[7:0], DROPPED_EXPECTED, IGNORED_EXPECTED, BAD_EXPECTED);
      errors++;
    end

    // Check the first payload group
    width_code = payload_field(q, first + 2, 0, 4);
    if (width_code != width - 1) begin
      $display("MISMATCH lane %0d: first group of tag 1 has width code %0d, expected %0d for code %0d%s", q,
               width_code, width - 1, code,
               width_code == field_width(old_code) - 1 ? $sformatf(" (the width of code %0d)", old_code) : "");
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      field = payload_field(q, first + 2, 4 + i * (width_code + 1), width_code + 1);
      if (field != code)
        wrong_fields++;
      if (field == old_code)
        old_fields++;
    end
    if (wrong_fields != 0) begin
      $display("MISMATCH lane %0d: first group of tag 1 holds %0d fields other than code %0d of the reused tag%s", q,
               wrong_fields, code,
               old_fields == 8 ? $sformatf(", all eight are code %0d of the undecided frame", old_code) : "");
      errors++;
    end

    // Compare the whole payload, the trailer and the CRC
    samples = '{default: {2'b01, 14'(code)}};
    pedestals = '{default: 16'h0000};
    build_payload(samples, reset_settings(), pedestals, 8'd0, 1'b0, expected, unknown);
    if (payload_words != expected.size()) begin
      $display("MISMATCH lane %0d: tag 1 has %0d payload words, expected %0d", q, payload_words, expected.size());
      errors++;
    end
    for (int i = 0; i < expected.size() && i < payload_words; i++)
      if ({lane_word[q][first + 2 + 2 * i], lane_word[q][first + 3 + 2 * i]} !== expected[i])
        differences++;
    if (differences != 0) begin
      $display("MISMATCH lane %0d: %0d payload words of tag 1 differ from code %0d at reset settings and version 0", q,
               differences, code);
      errors++;
    end
    trailer = lane_word[q][first + words - 2];
    if (trailer != {8'h5A, 7'b0, 1'b0, 16'(payload_words)}) begin
      $display("MISMATCH lane %0d: T0 0x%08x, expected 0x%08x", q, trailer, {8'h5A, 7'b0, 1'b0, 16'(payload_words)});
      errors++;
    end
    for (int i = 0; i < words - 1; i++)
      frame_words.push_back(lane_word[q][first + i]);
    if (lane_word[q][first + words - 1] != crc32_words(frame_words)) begin
      $display("MISMATCH lane %0d: T1 0x%08x, expected CRC-32 0x%08x", q, lane_word[q][first + words - 1],
               crc32_words(frame_words));
      errors++;
    end
    $display("wrap: lane %0d tag 1: %0d words, H1 0x%08x, first group width code %0d", q, words, header1, width_code);
  endtask

  initial begin
    int first_start;
    int undecided_start;
    int burn_start;
    int wrap_start;
    int reused_start;
    int wrap_mark [4];
    int reused_frames;
    int reused_frame;

    // Assert both resets for 6 core cycles, which covers 4 edges of each clock
    wait_cycles(6);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_cycles(10);

    // Take slot 0 with tag 0 and slot 1 with tag 1
    first_start = core_cycle + 10;
    undecided_start = first_start + 129;
    $display("wrap: tag 0 at cycle %0d, vetoed; tag 1 at cycle %0d, left undecided", first_start, undecided_start);
    decide(undecided_start + 11, 1'b0, 0);
    send_frame(first_start, FIRST_CODE);
    send_frame(undecided_start, UNDECIDED_CODE);
    wait_cycles(2);
    expect_tag(first_start, 0, "first frame");
    expect_tag(undecided_start, 1, "undecided frame");

    // Issue tags 2 to 32767 with one-word frames, each broken by the next pix_sof
    burn_start = core_cycle + 2;
    drive_for(burn_start);
    for (int i = 0; i < TAG_COUNT - 2; i++) begin
      if (i % 8192 == 0)
        $display("wrap: tag %0d at cycle %0d", i + 2, core_cycle + 1);
      pix_valid = 1'b1;
      pix_sof = 1'b1;
      for (int q = 0; q < 4; q++)
        pix_data[q] = {8{2'b01, 14'(i)}};
      @(negedge core_clk);
    end

    // Break the last one-word frame with a gap, then give tag 0 again and veto it
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    wrap_start = burn_start + TAG_COUNT - 2 + 1;
    reused_start = wrap_start + 129;
    for (int q = 0; q < 4; q++)
      wrap_mark[q] = lane_frame_count[q];
    decide(wrap_start + 60, 1'b0, 0);
    decide(reused_start + 2, 1'b1, 1);
    $display("wrap: tag 0 again at cycle %0d, vetoed", wrap_start);
    send_frame(wrap_start, WRAP_CODE);

    // Start tag 1 again and accept it two cycles after its pix_sof
    $display("wrap: tag 1 again at cycle %0d, accepted at cycle %0d", reused_start, reused_start + 2);
    send_frame(reused_start, REUSED_CODE);
    expect_tag(wrap_start - 2, TAG_COUNT - 1, "last one-word frame");
    expect_tag(wrap_start, 0, "wrap frame");
    expect_tag(reused_start, 1, "reused frame");

    // Wait until the lanes have been quiet for a while
    while (core_cycle < reused_start + 1500 ||
           (core_cycle - last_transfer_cycle < QUIET_CYCLES && core_cycle < reused_start + DRAIN_LIMIT))
      @(negedge core_clk);

    // Check every lane
    for (int q = 0; q < 4; q++) begin
      reused_frames = 0;
      reused_frame = -1;
      $display("wrap: lane %0d sent %0d frames, %0d words", q, lane_frame_count[q], lane_word_count[q]);
      if (lane_frame_count[q] > LANE_FRAMES || lane_word_count[q] > LANE_WORDS) begin
        $display("MISMATCH lane %0d: %0d frames of %0d words overflow the bench's store", q, lane_frame_count[q],
                 lane_word_count[q]);
        errors++;
        continue;
      end
      if (lane_word_count[q] != frame_begin(q, lane_frame_count[q])) begin
        $display("MISMATCH lane %0d: %0d words after the last lane_last", q,
                 lane_word_count[q] - frame_begin(q, lane_frame_count[q]));
        errors++;
      end
      for (int f = 0; f < lane_frame_count[q]; f++) begin
        if (f < wrap_mark[q]) begin
          $display("MISMATCH lane %0d: frame with H0 0x%08x sent before the wrap, where no tag was accepted", q,
                   lane_word[q][frame_begin(q, f)]);
          errors++;
        end
        else if (frame_tag(q, f) == 1) begin
          reused_frames++;
          if (reused_frame < 0)
            reused_frame = f;
        end
        else begin
          $display("MISMATCH lane %0d: frame with H0 0x%08x after the wrap, expected tag 1 only", q,
                   lane_word[q][frame_begin(q, f)]);
          errors++;
        end
      end
      if (reused_frames != 1) begin
        $display("MISMATCH lane %0d: %0d frames with tag 1 after the wrap, expected 1", q, reused_frames);
        errors++;
      end
      if (reused_frame >= 0)
        check_reused(q, reused_frame);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
