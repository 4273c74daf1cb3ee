// Reorder buffer and beat former

module roi_quad_feeder #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                            decode_clk,
  input  logic                            rst_n,
  input  logic                            land_valid,
  input  logic [1:0]                      land_entry,
  input  logic [5:0]                      land_half_row,
  input  logic                            land_blank,
  input  logic                            land_last,
  input  logic                            land_flag,
  input  logic [255:0]                    samples,
  input  logic [255:0]                    pedestals,
  input  logic                            emit_allowed,
  output logic [3:0]                      entry_freed,
  output logic                            beat_emitted,
  output logic                            feeder_busy,
  output logic                            beat_valid,
  output logic [PIXELS_PER_CYCLE-1:0]     beat_lane_valid,
  output logic [16*PIXELS_PER_CYCLE-1:0]  beat_sample,
  output logic [16*PIXELS_PER_CYCLE-1:0]  beat_pedestal,
  output logic [5*PIXELS_PER_CYCLE-1:0]   beat_x,
  output logic [5*PIXELS_PER_CYCLE-1:0]   beat_y,
  output logic                            beat_last,
  output logic                            beat_flag
);

  localparam int LANES = PIXELS_PER_CYCLE;
  localparam int STEP = (LANES == 3) ? 1 : LANES;
  localparam int POINTER_WIDTH = $clog2(16 / STEP);

  logic [3:0]               entry_valid;
  logic [5:0]               entry_half_row [4];
  logic [3:0]               entry_blank;
  logic                     last_entry_ends;
  logic                     last_entry_flag;
  logic [POINTER_WIDTH-1:0] pointer;
  logic [3:0]               position [LANES];
  logic [1:0]               lane_entry [LANES];
  logic [LANES-1:0]         lane_used;
  logic [LANES-1:0]         lane_ends;
  logic                     available;
  logic                     frame_ends;
  logic [2:0]               count;

  // Record each landing read
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (land_valid && land_entry == 2'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (entry_freed[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (land_valid && land_entry == 2'(e)) begin
        entry_half_row[e] <= land_half_row;
        entry_blank[e] <= land_blank;
      end
    end
    if (land_valid && land_entry == 2'd3) begin
      last_entry_ends <= land_last;
      last_entry_flag <= land_flag;
    end
  end

  // Place the lanes of the next beat in raster order
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      position[k] = 4'(int'(pointer) * STEP + k);
      lane_entry[k] = position[k][3:2];
      lane_ends[k] = (position[k] == 4'd15) & last_entry_ends;
    end
  end

  // Stop a beat at the end of its frame
  always_comb begin
    count = 3'(LANES);
    for (int k = LANES - 2; k >= 0; k--) begin
      if (lane_ends[k]) begin
        count = 3'(k + 1);
      end
    end
  end

  always_comb begin
    available = 1'b1;
    frame_ends = 1'b0;
    entry_freed = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_used[k] = 3'(k) < count;
      if (lane_used[k]) begin
        available = available & entry_valid[lane_entry[k]];
        frame_ends = frame_ends | lane_ends[k];
      end
    end
    beat_emitted = available & emit_allowed;
    for (int k = 0; k < LANES; k++) begin
      if (beat_emitted && lane_used[k] && position[k][1:0] == 2'd3) begin
        entry_freed[lane_entry[k]] = 1'b1;
      end
    end
  end

  // Advance through the buffer
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_emitted;
      if (beat_emitted) begin
        pointer <= pointer + POINTER_WIDTH'(int'(count) / STEP);
      end
    end
  end

  // Register the beat
  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < LANES; k++) begin
      beat_lane_valid[k] <= lane_used[k] & ~entry_blank[lane_entry[k]];
      beat_sample[16*k +: 16] <= samples[64*lane_entry[k] + 16*position[k][1:0] +: 16];
      beat_pedestal[16*k +: 16] <= pedestals[64*lane_entry[k] + 16*position[k][1:0] +: 16];
      beat_x[5*k +: 5] <= {entry_half_row[lane_entry[k]][0], position[k]};
      beat_y[5*k +: 5] <= entry_half_row[lane_entry[k]][5:1];
    end
    beat_last <= frame_ends;
    beat_flag <= last_entry_flag;
  end

  assign feeder_busy = (|entry_valid) | beat_valid;

endmodule
