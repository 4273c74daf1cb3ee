// Calibration and window filter

module roi_quad_calibrate #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                                   decode_clk,
  input  logic                                   rst_n,
  input  logic                                   beat_valid,
  input  logic [PIXELS_PER_CYCLE-1:0]            beat_lane_valid,
  input  logic [16*PIXELS_PER_CYCLE-1:0]         beat_sample,
  input  logic [16*PIXELS_PER_CYCLE-1:0]         beat_pedestal,
  input  logic [5*PIXELS_PER_CYCLE-1:0]          beat_x,
  input  logic [5*PIXELS_PER_CYCLE-1:0]          beat_y,
  input  logic                                   beat_last,
  input  logic                                   beat_flag,
  input  logic [47:0]                            gain,
  input  logic [31:0]                            offset,
  input  logic [3:0]                             window_enable,
  input  logic [79:0]                            window_bounds,
  output logic                                   result_valid,
  output logic [16*PIXELS_PER_CYCLE-1:0]         result,
  output logic [$clog2(PIXELS_PER_CYCLE+1)-1:0]  result_count,
  output logic                                   result_last,
  output logic                                   result_flag,
  output logic                                   calibrate_busy
);

  localparam int COUNT_WIDTH = $clog2(PIXELS_PER_CYCLE + 1);

  logic [15:0]                 lane_result [PIXELS_PER_CYCLE];
  logic [PIXELS_PER_CYCLE-1:0] lane_kept;
  logic                        stage0_valid;
  logic                        stage0_last;
  logic                        stage0_flag;
  logic                        stage1_valid;
  logic                        stage1_last;
  logic                        stage1_flag;
  logic                        stage2_valid;
  logic                        stage2_last;
  logic                        stage2_flag;
  logic                        stage3_valid;

  // Run one lane per pixel
  for (genvar k = 0; k < PIXELS_PER_CYCLE; k++) begin : g_lane
    roi_quad_lane u_lane (
      .decode_clk    (decode_clk),
      .lane_valid    (beat_lane_valid[k]),
      .sample        (beat_sample[16*k +: 16]),
      .pedestal      (beat_pedestal[16*k +: 16]),
      .x             (beat_x[5*k +: 5]),
      .y             (beat_y[5*k +: 5]),
      .gain          (gain),
      .offset        (offset),
      .window_enable (window_enable),
      .window_bounds (window_bounds),
      .result        (lane_result[k]),
      .kept          (lane_kept[k])
    );
  end

  // Move the kept results to the low lanes
  // Compacting here, behind the lane registers, leaves the packer only a
  // shift by the count of waiting pixels.
  always_comb begin
    result_count = '0;
    for (int p = 0; p < PIXELS_PER_CYCLE; p++) begin
      result[16*p +: 16] = lane_result[p];
    end
    for (int k = 0; k < PIXELS_PER_CYCLE; k++) begin
      for (int p = 0; p < PIXELS_PER_CYCLE; p++) begin
        if (lane_kept[k] && result_count == COUNT_WIDTH'(p)) begin
          result[16*p +: 16] = lane_result[k];
        end
      end
      result_count = result_count + COUNT_WIDTH'(lane_kept[k]);
    end
  end

  // Carry the beat controls alongside the lanes
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= beat_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge decode_clk) begin
    stage0_last <= beat_last;
    stage0_flag <= beat_flag;
    stage1_last <= stage0_last;
    stage1_flag <= stage0_flag;
    stage2_last <= stage1_last;
    stage2_flag <= stage1_flag;
    result_last <= stage2_last;
    result_flag <= stage2_flag;
  end

  assign result_valid = stage3_valid;
  assign calibrate_busy = stage0_valid | stage1_valid | stage2_valid | stage3_valid;

endmodule
