// Partition commit across slots
`timescale 1ns/1ps

module roi_commit_tb;
  import roi_model_pkg::*;

  localparam int WIDTHS = 3;
  localparam int SLOTS_READ = 2;
  localparam int MAX_WORDS = 1024;
  localparam int HOLD_LIMIT = 4000;

  // Settings and data of the case
  localparam logic [7:0] SETUP_VERSION = 8'h11;
  localparam logic [7:0] COMMIT_VERSION = 8'h5C;
  localparam logic [7:0] RELEASE_VERSION = 8'h5D;
  localparam logic [15:0] SETUP_GAIN0 = 16'h1800;
  localparam logic [15:0] COMMIT_GAIN0 = 16'h2000;
  localparam logic [15:0] LATER_GAIN0 = 16'h3000;
  localparam logic [15:0] PEDESTAL = 16'd200;
  localparam int FIRST_CODE = 900;
  localparam int SECOND_CODE = 1200;

  // Read time bounds of a slot, counted from the rd_valid cycle
  // A full slot decodes in 512, 596 and 256 cycles at 2, 3 and 4 pixels per
  // cycle. The allowances cover the pin registers and the slot start for
  // rd_done, and the decode pipeline and output register for out_last.
  localparam int DECODE_CYCLES [WIDTHS] = '{512, 596, 256};
  localparam int DONE_ALLOWANCE = 8;
  localparam int LAST_ALLOWANCE = 32;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic wr_valid = 1'b0;
  logic [2:0] wr_slot = '0;
  logic [6:0] wr_index = '0;
  logic rd_valid = 1'b0;
  logic [2:0] rd_slot = '0;
  logic cfg_valid = 1'b0;
  logic [1:0] cfg_op = '0;
  logic [7:0] cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic [WIDTHS-1:0] out_ready = '1;
  wire [WIDTHS-1:0] out_valid;
  wire [WIDTHS-1:0] out_last;
  wire [WIDTHS-1:0] rd_done;
  wire [63:0] out_data [WIDTHS];
  wire [3:0] scan_out [WIDTHS];

  real core_period = 8.333;
  int core_cycle = 0;
  int errors = 0;

  // Partitions at 2, 3 and 4 pixels per cycle, driven alike
  for (genvar k = 0; k < WIDTHS; k++) begin : g_width
    roi_quad #(.PIXELS_PER_CYCLE(k + 2)) u_quad (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .test_mode (1'b0),
      .scan_en   (1'b0),
      .scan_in   (4'b0),
      .scan_out  (scan_out[k]),
      .pix_data  (pix_data),
      .pix_valid (pix_valid),
      .pix_sof   (pix_sof),
      .wr_valid  (wr_valid),
      .wr_slot   (wr_slot),
      .wr_index  (wr_index),
      .rd_valid  (rd_valid),
      .rd_slot   (rd_slot),
      .rd_done   (rd_done[k]),
      .cfg_valid (cfg_valid),
      .cfg_op    (cfg_op),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .out_valid (out_valid[k]),
      .out_ready (out_ready[k]),
      .out_data  (out_data[k]),
      .out_last  (out_last[k])
    );
  end

  // Clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1000000;
    $display("MISMATCH watchdog: the commit bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Collect the output streams
  // Fixed arrays with counts hold the words, because Verilator 5.046 pushes
  // into the wrong queue of an array of queues indexed by a variable.
  logic [63:0] received [WIDTHS][MAX_WORDS];
  int received_count [WIDTHS];
  int frame_first [WIDTHS][SLOTS_READ + 1];
  int frames_done [WIDTHS];
  int reads_done [WIDTHS];
  int last_cycle [WIDTHS][SLOTS_READ + 1];
  int done_cycle [WIDTHS][SLOTS_READ + 1];

  always @(posedge core_clk) begin
    for (int k = 0; k < WIDTHS; k++) begin
      if (rst_n && out_valid[k] === 1'b1 && out_ready[k]) begin
        if (received_count[k] < MAX_WORDS)
          received[k][received_count[k]] = out_data[k];
        received_count[k]++;
        if (out_last[k] === 1'b1) begin
          if (frames_done[k] < SLOTS_READ) begin
            last_cycle[k][frames_done[k]] = core_cycle;
            frame_first[k][frames_done[k] + 1] = received_count[k];
          end
          frames_done[k]++;
        end
      end
      if (rst_n && rd_done[k] === 1'b1) begin
        if (reads_done[k] < SLOTS_READ)
          done_cycle[k][reads_done[k]] = core_cycle;
        reads_done[k]++;
      end
    end
  end

  function automatic int fewest(int counts [WIDTHS]);
    int least = counts[0];
    for (int k = 1; k < WIDTHS; k++)
      if (counts[k] < least)
        least = counts[k];
    return least;
  endfunction

  // Drive the pins for a given cycle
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

  // Send one configuration operation, sampled in a given cycle
  task automatic configure_at(int cycle, logic [1:0] op, int address, logic [63:0] data);
    drive_for(cycle);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_addr = 8'(address);
    cfg_data = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_data = '0;
  endtask

  task automatic configure(logic [1:0] op, int address, logic [63:0] data);
    @(negedge core_clk);
    configure_at(core_cycle + 1, op, address, data);
  endtask

  // Send one read command, sampled in a given cycle
  task automatic read_at(int cycle, int slot);
    drive_for(cycle);
    rd_valid = 1'b1;
    rd_slot = 3'(slot);
    @(negedge core_clk);
    rd_valid = 1'b0;
  endtask

  // Write one frame of a constant sample, the write commands two cycles behind the words
  task automatic write_frame(logic [15:0] sample, int slot);
    for (int c = 0; c < 130; c++) begin
      @(negedge core_clk);
      pix_valid = c < 128;
      pix_sof = c == 0;
      pix_data = c < 128 ? {8{sample}} : '0;
      wr_valid = c >= 2;
      wr_slot = 3'(slot);
      wr_index = 7'(c - 2);
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    wr_valid = 1'b0;
  endtask

  // Wait until every width has given a number of frames, or a limit
  task automatic wait_frames(int count, int limit_cycles);
    int deadline = core_cycle + limit_cycles;
    while ((fewest(frames_done) < count || fewest(reads_done) < count) && core_cycle < deadline)
      @(posedge core_clk);
  endtask

  // Payload bit, counted from bit 63 of the frame's first word
  function automatic bit payload_bit(int k, int first, int index);
    return received[k][first + index / 64][63 - index % 64];
  endfunction

  function automatic int payload_field(int k, int first, int index, int width);
    int value = 0;
    for (int b = 0; b < width; b++)
      value = (value << 1) | int'(payload_bit(k, first, index + b));
    return value;
  endfunction

  // Walk the groups of one frame to its end code
  function automatic void parse_frame(input int k, input int first, input int words, output int width_code,
                                      output int fields [8], output int groups, output int version, output bit ended);
    int index = 0;
    int code;
    int width;
    groups = 0;
    width_code = -1;
    version = -1;
    ended = 0;
    fields = '{default: 0};
    while (index + 4 <= 64 * words) begin
      code = payload_field(k, first, index, 4);
      index += 4;
      if (code == 0) begin
        if (index + 9 <= 64 * words) begin
          version = payload_field(k, first, index, 8);
          ended = 1;
        end
        return;
      end
      width = code + 1;
      if (index + 8 * width > 64 * words)
        return;
      if (groups == 0) begin
        width_code = code;
        for (int i = 0; i < 8; i++) begin
          fields[i] = payload_field(k, first, index + i * width, width);
          if (fields[i] >= (1 << (width - 1)))
            fields[i] -= 1 << width;
        end
      end
      index += 8 * width;
      groups++;
    end
  endfunction

  // Whether a frame's words equal an expected payload
  function automatic bit payload_equal(int k, int first, int words, payload_q_t expected);
    if (words != expected.size())
      return 0;
    for (int i = 0; i < words; i++)
      if (first + i >= MAX_WORDS || received[k][first + i] !== expected[i])
        return 0;
    return 1;
  endfunction

  // Check one slot's payload against the settings it must be decoded with
  task automatic check_slot(int k, int frame, string name, int code, settings_t settings, logic [7:0] version,
                            settings_t other, logic [7:0] other_version);
    logic [15:0] samples [PIXELS];
    logic [15:0] pedestals [PIXELS];
    payload_q_t expected;
    payload_q_t alternative;
    bit unknown;
    int first = frame_first[k][frame];
    int words = frame_first[k][frame + 1] - first;
    int width_code;
    int fields [8];
    int groups;
    int found_version;
    bit ended;
    int result = decode_sample({2'b00, 14'(code)}, settings, PEDESTAL);
    int other_result = decode_sample({2'b00, 14'(code)}, other, PEDESTAL);
    int wrong_fields = 0;

    samples = '{default: {2'b00, 14'(code)}};
    pedestals = '{default: PEDESTAL};
    build_payload(samples, settings, pedestals, version, 1'b0, expected, unknown);
    build_payload(samples, other, pedestals, other_version, 1'b0, alternative, unknown);

    // Check the first group
    parse_frame(k, first, words, width_code, fields, groups, found_version, ended);
    if (width_code != field_width(result) - 1) begin
      $display("MISMATCH PIXELS_PER_CYCLE %0d: %s first group has width code %0d, expected %0d for results of %0d",
               k + 2, name, width_code, field_width(result) - 1, result);
      errors++;
    end
    foreach (fields[i])
      if (fields[i] != result)
        wrong_fields++;
    if (wrong_fields != 0) begin
      $display("MISMATCH PIXELS_PER_CYCLE %0d: %s first group holds %0d %0d %0d %0d %0d %0d %0d %0d, expected %0d with GAIN0 0x%04x%s",
               k + 2, name, fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
               result, settings[0], fields[0] == other_result ? $sformatf(", got the result of GAIN0 0x%04x", other[0]) : "");
      errors++;
    end

    // Check the version after the end code
    if (!ended) begin
      $display("MISMATCH PIXELS_PER_CYCLE %0d: %s has no end code in its %0d words", k + 2, name, words);
      errors++;
    end
    else if (found_version != int'(version)) begin
      $display("MISMATCH PIXELS_PER_CYCLE %0d: %s ends with version 0x%02x, expected 0x%02x%s", k + 2, name,
               found_version, version,
               found_version == int'(other_version) ? " (the later commit's)" : "");
      errors++;
    end
    if (groups != PIXELS / 8) begin
      $display("MISMATCH PIXELS_PER_CYCLE %0d: %s has %0d groups, expected %0d", k + 2, name, groups, PIXELS / 8);
      errors++;
    end

    // Compare the whole payload
    if (!payload_equal(k, first, words, expected)) begin
      $display("MISMATCH PIXELS_PER_CYCLE %0d: %s payload of %0d words differs from the %0d words decoded with GAIN0 0x%04x and version 0x%02x%s",
               k + 2, name, words, expected.size(), settings[0], version,
               payload_equal(k, first, words, alternative) ?
                 $sformatf(", and equals the payload with GAIN0 0x%04x and version 0x%02x", other[0], other_version) : "");
      errors++;
    end
    else
      $display("commit: PIXELS_PER_CYCLE %0d %s: %0d words, results %0d, version 0x%02x", k + 2, name, words,
               result, found_version);
  endtask

  initial begin
    settings_t setup;
    settings_t committed;
    settings_t later;
    settings_t released;
    int read_cycle;
    int second_cycle;
    int done_bound;
    int last_bound;
    bit held = 0;

    setup = reset_settings();
    setup[0] = SETUP_GAIN0;
    committed = setup;
    committed[0] = COMMIT_GAIN0;
    later = committed;
    later[0] = LATER_GAIN0;
    released = later;
    for (int k = 0; k < WIDTHS; k++)
      frame_first[k][0] = 0;

    // Reset
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);

    // Load every pedestal row with one value
    $display("commit: loading pedestals of %0d", PEDESTAL);
    for (int row = 0; row < 256; row++) begin
      configure(2'd1, row, {4{PEDESTAL}});
      wait_cycles(7);
    end

    // Apply GAIN0 0x1800 at once, since no slot is read
    configure(2'd0, 0, 64'(SETUP_GAIN0));
    configure(2'd2, 0, 64'(SETUP_VERSION));
    wait_cycles(10);

    // Write slots 0 and 1 with whole frames
    $display("commit: writing slot 0 with code %0d and slot 1 with code %0d, gain code 00", FIRST_CODE, SECOND_CODE);
    write_frame({2'b00, 14'(FIRST_CODE)}, 0);
    write_frame({2'b00, 14'(SECOND_CODE)}, 1);
    wait_cycles(10);

    // Stage and commit while slot 0 is read, then write GAIN0 again
    read_cycle = core_cycle + 2;
    $display("commit: reading slot 0 at cycle %0d", read_cycle);
    read_at(read_cycle, 0);
    configure_at(read_cycle + 20, 2'd0, 0, 64'(COMMIT_GAIN0));
    configure_at(read_cycle + 30, 2'd2, 0, 64'(COMMIT_VERSION));
    $display("commit: GAIN0 0x%04x committed as version 0x%02x at cycle %0d", COMMIT_GAIN0, COMMIT_VERSION,
             read_cycle + 30);
    configure_at(read_cycle + 100, 2'd0, 0, 64'(LATER_GAIN0));
    $display("commit: GAIN0 0x%04x staged at cycle %0d, with no commit", LATER_GAIN0, read_cycle + 100);

    // Wait for slot 0 on every width, then stay idle
    wait_frames(1, HOLD_LIMIT);
    for (int k = 0; k < WIDTHS; k++)
      if (reads_done[k] != 1 || frames_done[k] != 1) begin
        $display("MISMATCH PIXELS_PER_CYCLE %0d: slot 0 gave %0d rd_done and %0d out_last within %0d cycles, expected 1 each",
                 k + 2, reads_done[k], frames_done[k], HOLD_LIMIT);
        errors++;
      end
    wait_cycles(100);

    // Read slot 1, which must start at once with the committed settings
    second_cycle = core_cycle + 2;
    $display("commit: reading slot 1 at cycle %0d", second_cycle);
    read_at(second_cycle, 1);
    wait_frames(2, HOLD_LIMIT);
    for (int k = 0; k < WIDTHS; k++) begin
      done_bound = DECODE_CYCLES[k] + DONE_ALLOWANCE;
      last_bound = DECODE_CYCLES[k] + LAST_ALLOWANCE;
      if (reads_done[k] < 2 || frames_done[k] < 2) begin
        $display("MISMATCH PIXELS_PER_CYCLE %0d: slot 1 gave %0d rd_done and %0d out_last within %0d cycles of its rd_valid, expected rd_done within %0d and out_last within %0d",
                 k + 2, reads_done[k] - 1, frames_done[k] - 1, HOLD_LIMIT, done_bound, last_bound);
        errors++;
        held = 1;
        continue;
      end
      $display("FIGURE slot1_done_cycles_ppc%0d %0d", k + 2, done_cycle[k][1] - second_cycle);
      $display("FIGURE slot1_last_cycles_ppc%0d %0d", k + 2, last_cycle[k][1] - second_cycle);
      if (done_cycle[k][1] - second_cycle > done_bound) begin
        $display("MISMATCH PIXELS_PER_CYCLE %0d: slot 1 rd_done %0d cycles after its rd_valid, expected at most %0d",
                 k + 2, done_cycle[k][1] - second_cycle, done_bound);
        errors++;
      end
      if (last_cycle[k][1] - second_cycle > last_bound) begin
        $display("MISMATCH PIXELS_PER_CYCLE %0d: slot 1 out_last %0d cycles after its rd_valid, expected at most %0d",
                 k + 2, last_cycle[k][1] - second_cycle, last_bound);
        errors++;
      end
    end

    // Release a held slot with another commit
    // The payload is then compared against the later settings too, so that
    // the report says which set a late slot was decoded with.
    if (held) begin
      $display("commit: releasing the held slot with a commit of version 0x%02x", RELEASE_VERSION);
      configure(2'd2, 0, 64'(RELEASE_VERSION));
      wait_frames(2, HOLD_LIMIT);
    end
    wait_cycles(20);

    // Check both slots on every width
    for (int k = 0; k < WIDTHS; k++) begin
      if (frames_done[k] != SLOTS_READ || reads_done[k] != SLOTS_READ) begin
        $display("MISMATCH PIXELS_PER_CYCLE %0d: %0d out_last and %0d rd_done in all, expected %0d each", k + 2,
                 frames_done[k], reads_done[k], SLOTS_READ);
        errors++;
        if (frames_done[k] < SLOTS_READ)
          continue;
      end
      check_slot(k, 0, "slot 0", FIRST_CODE, setup, SETUP_VERSION, committed, COMMIT_VERSION);
      check_slot(k, 1, "slot 1", SECOND_CODE, committed, COMMIT_VERSION, released,
                 held ? RELEASE_VERSION : COMMIT_VERSION);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
