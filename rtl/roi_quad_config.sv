// Quadrant registers

module roi_quad_config (
  input  logic         core_clk,
  input  logic         config_clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         decode_idle,
  input  logic         pedestal_taken,
  output logic         config_enable,
  output logic         settings_pending,
  output logic [47:0]  gain,
  output logic [31:0]  offset,
  output logic [3:0]   window_enable,
  output logic [79:0]  window_bounds,
  output logic [7:0]   version,
  output logic [63:0]  row_mask,
  output logic         pedestal_pending,
  output logic [7:0]   pedestal_row,
  output logic [63:0]  pedestal_data
);

  localparam logic [1:0] OP_REGISTER = 2'd0;
  localparam logic [1:0] OP_PEDESTAL = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;

  logic        command_valid;
  logic [1:0]  command_op;
  logic [7:0]  command_address;
  logic [63:0] command_data;
  logic        register_write;
  logic        commit;
  logic        apply;
  logic [47:0] staged_gain;
  logic [31:0] staged_offset;
  logic [3:0]  staged_enable;
  logic [79:0] staged_bounds;
  logic [7:0]  committed_version;
  logic [47:0] committed_gain;
  logic [31:0] committed_offset;
  logic [3:0]  committed_enable;
  logic [79:0] committed_bounds;
  logic [63:0] committed_mask;
  logic [31:0] row_inside [4];

  // Register the configuration bus at its pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
    end
  end

  always_ff @(posedge config_clk) begin
    command_op <= cfg_op;
    command_address <= cfg_addr;
    command_data <= cfg_data;
  end

  assign register_write = command_valid & (command_op == OP_REGISTER);
  assign commit = command_valid & (command_op == OP_COMMIT);

  // Apply a commit once decode has drained
  assign apply = settings_pending & decode_idle;

  // Write the staging copy
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_gain <= {3{16'h1000}};
      staged_offset <= '0;
      staged_enable <= 4'b0001;
      staged_bounds <= {60'd0, 5'd31, 5'd31, 5'd0, 5'd0};
    end else if (register_write) begin
      for (int g = 0; g < 3; g++) begin
        if (command_address == 8'(g)) begin
          staged_gain[16*g +: 16] <= command_data[15:0];
        end
      end
      for (int o = 0; o < 2; o++) begin
        if (command_address == 8'(3 + o)) begin
          staged_offset[16*o +: 16] <= command_data[15:0];
        end
      end
      if (command_address == 8'd5) begin
        staged_enable <= command_data[3:0];
      end
      for (int w = 0; w < 4; w++) begin
        if (command_address == 8'(6 + 2 * w)) begin
          staged_bounds[20*w +: 5] <= command_data[4:0];
          staged_bounds[20*w+5 +: 5] <= command_data[12:8];
        end
        if (command_address == 8'(7 + 2 * w)) begin
          staged_bounds[20*w+10 +: 5] <= command_data[4:0];
          staged_bounds[20*w+15 +: 5] <= command_data[12:8];
        end
      end
    end
  end

  // Copy the staged registers at a commit
  // Writes after a commit go to the staging copy and wait for their own
  // commit, while the committed copy waits for the next slot start.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_pending <= 1'b0;
      committed_version <= 8'd0;
      committed_gain <= {3{16'h1000}};
      committed_offset <= '0;
      committed_enable <= 4'b0001;
      committed_bounds <= {60'd0, 5'd31, 5'd31, 5'd0, 5'd0};
    end else if (commit) begin
      settings_pending <= 1'b1;
      committed_version <= command_data[7:0];
      committed_gain <= staged_gain;
      committed_offset <= staged_offset;
      committed_enable <= staged_enable;
      committed_bounds <= staged_bounds;
    end else if (apply) begin
      settings_pending <= 1'b0;
    end
  end

  // Find the rows inside each committed window
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int y = 0; y < 32; y++) begin
        row_inside[w][y] = committed_enable[w]
                         & (committed_bounds[20*w+5 +: 5] <= 5'(y))
                         & (5'(y) <= committed_bounds[20*w+15 +: 5])
                         & (committed_bounds[20*w +: 5] <= committed_bounds[20*w+10 +: 5]);
      end
    end
  end

  // Mark each half row that meets an enabled window
  always_comb begin
    for (int h = 0; h < 64; h++) begin
      committed_mask[h] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (h % 2 == 0) begin
          committed_mask[h] = committed_mask[h] | (row_inside[w][h/2] & ~committed_bounds[20*w+4]);
        end else begin
          committed_mask[h] = committed_mask[h] | (row_inside[w][h/2] & committed_bounds[20*w+14]);
        end
      end
    end
  end

  // Apply the committed settings together
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= {3{16'h1000}};
      offset <= '0;
      window_enable <= 4'b0001;
      window_bounds <= {60'd0, 5'd31, 5'd31, 5'd0, 5'd0};
      version <= 8'd0;
      row_mask <= {64{1'b1}};
    end else if (apply) begin
      gain <= committed_gain;
      offset <= committed_offset;
      window_enable <= committed_enable;
      window_bounds <= committed_bounds;
      version <= committed_version;
      row_mask <= committed_mask;
    end
  end

  // Hold a pedestal row until the memory is free
  always_ff @(posedge config_clk) begin
    if (command_valid && command_op == OP_PEDESTAL) begin
      pedestal_row <= command_address;
      pedestal_data <= command_data;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal_pending <= 1'b0;
    end else if (command_valid && command_op == OP_PEDESTAL) begin
      pedestal_pending <= 1'b1;
    end else if (pedestal_taken) begin
      pedestal_pending <= 1'b0;
    end
  end

  assign config_enable = cfg_valid | command_valid | apply;

endmodule
