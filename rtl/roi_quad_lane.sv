// Calibration lane

module roi_quad_lane (
  input  logic        decode_clk,
  input  logic        lane_valid,
  input  logic [15:0] sample,
  input  logic [15:0] pedestal,
  input  logic [4:0]  x,
  input  logic [4:0]  y,
  input  logic [47:0] gain,
  input  logic [31:0] offset,
  input  logic [3:0]  window_enable,
  input  logic [79:0] window_bounds,
  output logic [15:0] result,
  output logic        kept
);

  logic [1:0]         gain_code;
  logic [15:0]        subtrahend;
  logic [3:0]         in_window;
  logic [13:0]        stage0_code;
  logic [15:0]        stage0_subtrahend;
  logic [1:0]         stage0_gain_code;
  logic               stage0_kept;
  logic [15:0]        factor;
  logic signed [17:0] difference;
  logic [15:0]        stage1_factor;
  logic               stage1_invalid;
  logic               stage1_kept;
  logic signed [26:0] product_high;
  logic signed [26:0] product_low;
  logic               stage2_invalid;
  logic               stage2_kept;
  logic signed [34:0] product;
  logic signed [22:0] rounded;
  logic [15:0]        limited;

  assign gain_code = sample[15:14];

  // Select the subtrahend by gain code
  always_comb begin
    case (gain_code)
      2'b00: subtrahend = pedestal;
      2'b01: subtrahend = offset[15:0];
      default: subtrahend = offset[31:16];
    endcase
  end

  // Test the pixel against the windows
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      in_window[w] = window_enable[w]
                & (window_bounds[20*w +: 5] <= x)
                & (x <= window_bounds[20*w+10 +: 5])
                & (window_bounds[20*w+5 +: 5] <= y)
                & (y <= window_bounds[20*w+15 +: 5]);
    end
  end

  // Register the operands before subtracting
  // Samples and pedestals are captured beside memories that lie far apart,
  // so the subtraction starts one cycle later from registers of its own
  // rather than from both sides of the reorder buffer.
  always_ff @(posedge decode_clk) begin
    stage0_code <= sample[13:0];
    stage0_subtrahend <= subtrahend;
    stage0_gain_code <= gain_code;
    stage0_kept <= lane_valid & (|in_window);
  end

  // Select the factor by gain code
  always_comb begin
    case (stage0_gain_code)
      2'b00: factor = gain[15:0];
      2'b01: factor = gain[31:16];
      default: factor = gain[47:32];
    endcase
  end

  // Subtract the pedestal or offset
  always_ff @(posedge decode_clk) begin
    difference <= $signed({4'b0000, stage0_code}) - $signed({2'b00, stage0_subtrahend});
    stage1_factor <= factor;
    stage1_invalid <= (stage0_gain_code == 2'b10);
    stage1_kept <= stage0_kept;
  end

  // Multiply in two halves of the factor
  always_ff @(posedge decode_clk) begin
    product_high <= difference * $signed({1'b0, stage1_factor[15:8]});
    product_low <= difference * $signed({1'b0, stage1_factor[7:0]});
    stage2_invalid <= stage1_invalid;
    stage2_kept <= stage1_kept;
  end

  // Round and saturate
  assign product = (35'(product_high) <<< 8) + 35'(product_low) + 35'sd2048;
  assign rounded = 23'(product >>> 12);

  always_comb begin
    if (stage2_invalid) begin
      limited = 16'h8000;
    end else if (rounded > 23'sd32767) begin
      limited = 16'sd32767;
    end else if (rounded < -23'sd32767) begin
      limited = -16'sd32767;
    end else begin
      limited = 16'(rounded);
    end
  end

  // Register the result ahead of the beat queue
  always_ff @(posedge decode_clk) begin
    result <= limited;
    kept <= stage2_kept;
  end

endmodule
