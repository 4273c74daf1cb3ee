// Region-of-interest readout top level

module roi_top (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [127:0] pix_q0_data,
  input  logic [127:0] pix_q1_data,
  input  logic [127:0] pix_q2_data,
  input  logic [127:0] pix_q3_data,
  input  logic         dec_valid,
  input  logic [15:0]  dec_data,
  input  logic         dl_valid,
  input  logic [15:0]  dl_data,
  output logic         lane0_valid,
  output logic [31:0]  lane0_data,
  output logic         lane0_last,
  input  logic         lane0_ready,
  output logic         lane1_valid,
  output logic [31:0]  lane1_data,
  output logic         lane1_last,
  input  logic         lane1_ready,
  output logic         lane2_valid,
  output logic [31:0]  lane2_data,
  output logic         lane2_last,
  input  logic         lane2_ready,
  output logic         lane3_valid,
  output logic [31:0]  lane3_data,
  output logic         lane3_last,
  input  logic         lane3_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         core_reset_sync_n;
  logic         core_reset_n;
  logic         link_reset_sync_n;
  logic         link_reset_n;
  logic         core_link_reset_n;
  logic         link_core_reset_n;

  logic         decision_clk;
  logic         decision_valid;
  logic [15:0]  decision_data;

  logic         wr_valid;
  logic [2:0]   wr_slot;
  logic [6:0]   wr_index;
  logic [3:0]   rd_valid;
  logic [11:0]  rd_slot;
  logic [3:0]   rd_done;
  logic [3:0]   frame_done;
  logic [3:0]   tag_valid;
  logic [59:0]  tag;
  logic [7:0]   lost_count;
  logic [7:0]   dropped_count;
  logic [7:0]   ignored_count;

  logic [3:0]   cfg_valid;
  logic [1:0]   cfg_op;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic [7:0]   bad_packets;

  logic [3:0]   out_valid;
  logic [3:0]   out_ready;
  logic [255:0] out_data;
  logic [3:0]   out_last;

  // Synchronize the core reset
  roi_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  roi_reset_stage u_core_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_sync_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Synchronize the link reset
  roi_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_sync_n)
  );

  roi_reset_stage u_link_reset_stage (
    .clk       (link_clk),
    .rst_n_in  (link_reset_sync_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  // Copy each reset into the other clock domain
  roi_reset_sync u_link_reset_copy (
    .clk       (core_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_reset_n)
  );

  roi_reset_sync u_core_reset_copy (
    .clk       (link_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_reset_n)
  );

  // Register the decision port beside its pins
  roi_clock_gate u_decision_gate (
    .clk         (core_clk),
    .enable      (dec_valid),
    .test_enable (test_mode),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= dec_valid;
    end
  end

  always_ff @(posedge decision_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decision_data <= '0;
    end else begin
      decision_data <= dec_data;
    end
  end

  // Mark each frame's last word leaving its partition
  assign frame_done = out_valid & out_ready & out_last;

  // Manage the slots
  roi_slot_manager u_slot_manager (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .dec_valid     (decision_valid),
    .dec_data      (decision_data),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_index      (wr_index),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_done       (rd_done),
    .frame_done    (frame_done),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .lost_count    (lost_count),
    .dropped_count (dropped_count),
    .ignored_count (ignored_count)
  );

  // Decode the downlink
  roi_config_decoder u_config_decoder (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .bad_packets (bad_packets)
  );

  // Quadrant 0
  roi_quad u_quad0 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .pix_data  (pix_q0_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_index  (wr_index),
    .rd_valid  (rd_valid[0]),
    .rd_slot   (rd_slot[2:0]),
    .rd_done   (rd_done[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_op    (cfg_op),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_valid (out_valid[0]),
    .out_ready (out_ready[0]),
    .out_data  (out_data[63:0]),
    .out_last  (out_last[0])
  );

  roi_lane_framer #(
    .QUADRANT (2'd0)
  ) u_framer0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_link_rst_n (core_link_reset_n),
    .link_clk        (link_clk),
    .link_rst_n      (link_reset_n),
    .link_core_rst_n (link_core_reset_n),
    .test_mode       (test_mode),
    .in_valid        (out_valid[0]),
    .in_ready        (out_ready[0]),
    .in_data         (out_data[63:0]),
    .in_last         (out_last[0]),
    .tag_valid       (tag_valid[0]),
    .tag             (tag[14:0]),
    .lost_count      (lost_count),
    .dropped_count   (dropped_count),
    .ignored_count   (ignored_count),
    .bad_packets     (bad_packets),
    .lane_valid      (lane0_valid),
    .lane_ready      (lane0_ready),
    .lane_data       (lane0_data),
    .lane_last       (lane0_last)
  );

  // Quadrant 1
  roi_quad u_quad1 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .pix_data  (pix_q1_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_index  (wr_index),
    .rd_valid  (rd_valid[1]),
    .rd_slot   (rd_slot[5:3]),
    .rd_done   (rd_done[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_op    (cfg_op),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_data  (out_data[127:64]),
    .out_last  (out_last[1])
  );

  roi_lane_framer #(
    .QUADRANT (2'd1)
  ) u_framer1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_link_rst_n (core_link_reset_n),
    .link_clk        (link_clk),
    .link_rst_n      (link_reset_n),
    .link_core_rst_n (link_core_reset_n),
    .test_mode       (test_mode),
    .in_valid        (out_valid[1]),
    .in_ready        (out_ready[1]),
    .in_data         (out_data[127:64]),
    .in_last         (out_last[1]),
    .tag_valid       (tag_valid[1]),
    .tag             (tag[29:15]),
    .lost_count      (lost_count),
    .dropped_count   (dropped_count),
    .ignored_count   (ignored_count),
    .bad_packets     (bad_packets),
    .lane_valid      (lane1_valid),
    .lane_ready      (lane1_ready),
    .lane_data       (lane1_data),
    .lane_last       (lane1_last)
  );

  // Quadrant 2
  roi_quad u_quad2 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .pix_data  (pix_q2_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_index  (wr_index),
    .rd_valid  (rd_valid[2]),
    .rd_slot   (rd_slot[8:6]),
    .rd_done   (rd_done[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_op    (cfg_op),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_valid (out_valid[2]),
    .out_ready (out_ready[2]),
    .out_data  (out_data[191:128]),
    .out_last  (out_last[2])
  );

  roi_lane_framer #(
    .QUADRANT (2'd2)
  ) u_framer2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_link_rst_n (core_link_reset_n),
    .link_clk        (link_clk),
    .link_rst_n      (link_reset_n),
    .link_core_rst_n (link_core_reset_n),
    .test_mode       (test_mode),
    .in_valid        (out_valid[2]),
    .in_ready        (out_ready[2]),
    .in_data         (out_data[191:128]),
    .in_last         (out_last[2]),
    .tag_valid       (tag_valid[2]),
    .tag             (tag[44:30]),
    .lost_count      (lost_count),
    .dropped_count   (dropped_count),
    .ignored_count   (ignored_count),
    .bad_packets     (bad_packets),
    .lane_valid      (lane2_valid),
    .lane_ready      (lane2_ready),
    .lane_data       (lane2_data),
    .lane_last       (lane2_last)
  );

  // Quadrant 3
  roi_quad u_quad3 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .pix_data  (pix_q3_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_index  (wr_index),
    .rd_valid  (rd_valid[3]),
    .rd_slot   (rd_slot[11:9]),
    .rd_done   (rd_done[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_op    (cfg_op),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_valid (out_valid[3]),
    .out_ready (out_ready[3]),
    .out_data  (out_data[255:192]),
    .out_last  (out_last[3])
  );

  roi_lane_framer #(
    .QUADRANT (2'd3)
  ) u_framer3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_link_rst_n (core_link_reset_n),
    .link_clk        (link_clk),
    .link_rst_n      (link_reset_n),
    .link_core_rst_n (link_core_reset_n),
    .test_mode       (test_mode),
    .in_valid        (out_valid[3]),
    .in_ready        (out_ready[3]),
    .in_data         (out_data[255:192]),
    .in_last         (out_last[3]),
    .tag_valid       (tag_valid[3]),
    .tag             (tag[59:45]),
    .lost_count      (lost_count),
    .dropped_count   (dropped_count),
    .ignored_count   (ignored_count),
    .bad_packets     (bad_packets),
    .lane_valid      (lane3_valid),
    .lane_ready      (lane3_ready),
    .lane_data       (lane3_data),
    .lane_last       (lane3_last)
  );

  // Tie the top's own chain outputs low
  // Scan insertion after synthesis stitches chains 16 to 19 and drives these ports from the last register of each.
  assign scan_out[19:16] = '0;

endmodule
