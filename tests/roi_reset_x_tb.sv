// Four-state reset bench
`timescale 1ns/1ps

module roi_reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 6.666;
  localparam real LINK_PHASE = 1.3;
  localparam int RESET_EDGES = 4;
  localparam int FRAME_WORDS = 128;
  localparam int DRAIN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  // Clocks and pins
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [127:0] pix_data [4];
  logic dec_valid = 1'b0;
  logic [15:0] dec_data = 16'h0000;
  logic dl_valid = 1'b0;
  logic [15:0] dl_data = 16'h0000;
  logic [3:0] lane_ready = 4'b1111;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 20'h00000;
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
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Control outputs of the partitions, which are signed off as a level of their own
  wire [3:0] quad_out_valid = {dut.u_quad3.out_valid, dut.u_quad2.out_valid, dut.u_quad1.out_valid, dut.u_quad0.out_valid};
  wire [3:0] quad_out_last = {dut.u_quad3.out_last, dut.u_quad2.out_last, dut.u_quad1.out_last, dut.u_quad0.out_last};
  wire [3:0] quad_rd_done = {dut.u_quad3.rd_done, dut.u_quad2.rd_done, dut.u_quad1.rd_done, dut.u_quad0.rd_done};

  // Run the clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // Check state
  bit checking = 1'b0;
  int unknowns = 0;
  int unknown_start = 0;
  int checks = 0;
  int frame_ends [4] = '{0, 0, 0, 0};
  int lane_words [4] = '{0, 0, 0, 0};

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("reset-x: %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  // Check the lane controls before every link edge
  always @(negedge link_clk) begin
    if (checking) begin
      for (int q = 0; q < 4; q++) begin
        checks++;
        if (!known(lane_valid[q]))
          report_unknown($sformatf("lane%0d_valid", q), lane_valid[q]);
        if (!known(lane_last[q]))
          report_unknown($sformatf("lane%0d_last", q), lane_last[q]);
      end
    end
  end

  // Count lane words and frame ends
  always @(posedge link_clk) begin
    if (checking) begin
      for (int q = 0; q < 4; q++) begin
        if (lane_valid[q] === 1'b1 && lane_ready[q] === 1'b1) begin
          lane_words[q]++;
          if (lane_last[q] === 1'b1)
            frame_ends[q]++;
        end
      end
    end
  end

  // Check the partition controls before every core edge
  always @(negedge core_clk) begin
    if (checking) begin
      for (int q = 0; q < 4; q++) begin
        checks++;
        if (!known(quad_out_valid[q]))
          report_unknown($sformatf("u_quad%0d.out_valid", q), quad_out_valid[q]);
        if (!known(quad_out_last[q]))
          report_unknown($sformatf("u_quad%0d.out_last", q), quad_out_last[q]);
        if (!known(quad_rd_done[q]))
          report_unknown($sformatf("u_quad%0d.rd_done", q), quad_rd_done[q]);
      end
    end
  end

  // Hold one reset low for its minimum number of clock edges, then release it between edges
  task automatic hold_core_reset();
    for (int i = 0; i < RESET_EDGES; i++)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_link_reset();
    for (int i = 0; i < RESET_EDGES; i++)
      @(posedge link_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Make one gain-1 sample, so that no pedestal is read
  logic [31:0] lfsr = 32'h1234_5679;

  function automatic logic [15:0] next_sample();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return {2'b01, lfsr[13:0]};
  endfunction

  task automatic drive_word(bit first);
    pix_valid = 1'b1;
    pix_sof = first;
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < 8; s++)
        pix_data[q][16 * s +: 16] = next_sample();
  endtask

  real core_low_at;
  real link_low_at;
  real core_high_at;
  real link_high_at;

  initial begin
    for (int q = 0; q < 4; q++)
      pix_data[q] = '0;

    // Let every register start unknown with the clocks running
    $display("reset-x: clocks running, every register unknown");
    core_cycles(5);

    // Make sure that the start is unknown, or the check would prove nothing
    #(1.7);
    for (int q = 0; q < 4; q++)
      if (!known(lane_valid[q]) || !known(lane_last[q]) || !known(quad_out_valid[q]) || !known(quad_rd_done[q]))
        unknown_start++;
    $display("reset-x: %0d of 4 quadrants show unknown controls before the resets", unknown_start);

    // Assert both resets together and release each after its minimum length
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    core_low_at = $realtime;
    link_low_at = $realtime;
    $display("reset-x: both resets asserted at %0.3f ns", core_low_at);
    @(posedge link_clk);
    checking = 1'b1;
    fork
      begin
        hold_core_reset();
        core_high_at = $realtime;
      end
      begin
        hold_link_reset();
        link_high_at = $realtime;
      end
    join
    $display("reset-x: core_rst_n low for %0.3f ns (%0d core edges), link_rst_n low for %0.3f ns (%0d link edges)",
             core_high_at - core_low_at, RESET_EDGES, link_high_at - link_low_at, RESET_EDGES);

    // Stay idle, then send one frame and accept it
    core_cycles(40);
    $display("reset-x: sending frame 0 at %0.3f ns", $realtime);
    for (int w = 0; w < FRAME_WORDS; w++) begin
      drive_word(w == 0);
      core_cycles(1);
    end
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    core_cycles(20);
    dec_valid = 1'b1;
    dec_data = 16'h8000;
    core_cycles(1);
    dec_valid = 1'b0;
    dec_data = 16'h0000;
    $display("reset-x: accepted tag 0 at %0.3f ns", $realtime);

    // Wait for the frame on every lane
    for (int i = 0; i < DRAIN_CYCLES; i++) begin
      if (frame_ends[0] > 0 && frame_ends[1] > 0 && frame_ends[2] > 0 && frame_ends[3] > 0)
        break;
      core_cycles(1);
    end
    core_cycles(50);
    checking = 1'b0;

    // Report
    for (int q = 0; q < 4; q++)
      $display("reset-x: lane %0d sent %0d words and %0d frame ends", q, lane_words[q], frame_ends[q]);
    $display("reset-x: %0d checks of control outputs, %0d unknown", checks, unknowns);
    if (unknown_start == 0)
      $display("RESET-X FAIL: no control output was unknown before the resets");
    else if (unknowns > 0)
      $display("RESET-X FAIL: %0d unknown control output values after the resets", unknowns);
    else if (frame_ends[0] == 0 || frame_ends[1] == 0 || frame_ends[2] == 0 || frame_ends[3] == 0)
      $display("RESET-X FAIL: the accepted frame did not reach every lane");
    else
      $display("RESET-X PASS");
    $finish;
  end

endmodule
