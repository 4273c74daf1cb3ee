// Group packer

module roi_quad_packer #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                                   decode_clk,
  input  logic                                   rst_n,
  input  logic                                   beat_valid,
  input  logic [16*PIXELS_PER_CYCLE-1:0]         beat_result,
  input  logic [$clog2(PIXELS_PER_CYCLE+1)-1:0]  beat_count,
  input  logic                                   beat_last,
  input  logic                                   beat_flag,
  input  logic [7:0]                             version,
  input  logic                                   word_room,
  output logic                                   beat_pop,
  output logic                                   word_valid,
  output logic [63:0]                            word_data,
  output logic                                   word_last,
  output logic                                   packer_busy
);

  localparam int LANES = PIXELS_PER_CYCLE;
  localparam int SPAN = 7 + LANES;

  typedef enum logic [1:0] {
    COLLECT,
    FLUSH_GROUP,
    FLUSH_END
  } collect_state_t;

  collect_state_t collect_state;
  logic           held_valid;
  logic [15:0]    held_values [LANES];
  logic [2:0]     held_count;
  logic           held_last;
  logic           held_flag;
  logic           held_take;
  logic [15:0]    waiting [8];
  logic [3:0]     waiting_count;
  logic           waiting_flag;
  logic [15:0]    gathered [SPAN];
  logic [3:0]     total;
  logic           item_valid;
  logic           item_end;
  logic           item_flag;
  logic [15:0]    item_values [8];
  logic           group_valid;
  logic           group_end;
  logic           group_flag;
  logic [15:0]    group_values [8];
  logic           group_free;
  logic [15:0]    spread;
  logic           wider;
  logic [16:2]    width_select;
  logic [131:0]   candidate [2:16];
  logic [131:0]   formed_bits;
  logic [7:0]     formed_length;
  logic           shift_valid;
  logic [131:0]   shift_bits;
  logic [7:0]     shift_length;
  logic           shift_end;
  logic           shift_take;
  logic           shift_finish;
  logic           chunk_go;
  logic           chunk_final;
  logic [63:0]    chunk;
  logic [6:0]     chunk_length;
  logic [63:0]    accumulator;
  logic [5:0]     accumulator_length;
  logic           tail_flush;
  logic [127:0]   merged;
  logic [7:0]     merged_length;

  // Hold the head beat in a register
  // The queue read takes a good part of a cycle, so the packer works from
  // this register and refills it in the cycle that it is taken.
  assign beat_pop = beat_valid & (~held_valid | held_take);

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (~held_valid | held_take) begin
      held_valid <= beat_valid;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (beat_pop) begin
      for (int k = 0; k < LANES; k++) begin
        held_values[k] <= beat_result[16*k +: 16];
      end
      held_count <= 3'(beat_count);
      held_last <= beat_last;
      held_flag <= beat_flag;
    end
  end

  // Append the held lanes to the waiting pixels
  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      gathered[j] = (j < 8) ? waiting[j % 8] : 16'd0;
      for (int k = 0; k < LANES; k++) begin
        if (j >= k && 4'(j - k) == waiting_count) begin
          gathered[j] = held_values[k];
        end
      end
    end
    total = waiting_count + 4'(held_count);
  end

  // Form the next item: a full group, a padded last group or the end code
  always_comb begin
    held_take = 1'b0;
    item_valid = 1'b0;
    item_end = 1'b0;
    item_flag = waiting_flag;
    for (int j = 0; j < 8; j++) begin
      item_values[j] = gathered[j];
    end
    case (collect_state)
      COLLECT: begin
        held_take = held_valid & group_free;
        item_flag = held_flag;
        if (total >= 4'd8) begin
          item_valid = 1'b1;
        end else if (held_last) begin
          item_valid = 1'b1;
          item_end = (total == 4'd0);
          for (int j = 0; j < 8; j++) begin
            if (4'(j) >= total) begin
              item_values[j] = 16'd0;
            end
          end
        end
        item_valid = item_valid & held_take;
      end
      FLUSH_GROUP: begin
        item_valid = group_free;
        for (int j = 0; j < 8; j++) begin
          item_values[j] = (4'(j) < waiting_count) ? waiting[j] : 16'd0;
        end
      end
      default: begin
        item_valid = group_free;
        item_end = 1'b1;
      end
    endcase
  end

  // Keep the remainder and follow the frame end
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_state <= COLLECT;
      waiting_count <= '0;
      waiting_flag <= 1'b0;
    end else begin
      case (collect_state)
        COLLECT: begin
          if (held_take) begin
            waiting_flag <= held_flag;
            if (total >= 4'd8) begin
              waiting_count <= total - 4'd8;
            end else if (held_last) begin
              waiting_count <= '0;
            end else begin
              waiting_count <= total;
            end
            if (held_last && total > 4'd8) begin
              collect_state <= FLUSH_GROUP;
            end else if (held_last && total != 4'd0) begin
              collect_state <= FLUSH_END;
            end
          end
        end
        FLUSH_GROUP: begin
          if (group_free) begin
            waiting_count <= '0;
            collect_state <= FLUSH_END;
          end
        end
        default: begin
          if (group_free) begin
            collect_state <= COLLECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge decode_clk) begin
    if (held_take) begin
      for (int j = 0; j < 8; j++) begin
        waiting[j] <= (total >= 4'd8) ? gathered[(j + 8) % SPAN] : gathered[j];
      end
    end
  end

  // Hold one item for width search
  assign group_free = ~group_valid | shift_take;

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (group_free) begin
      group_valid <= item_valid;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (group_free && item_valid) begin
      group_end <= item_end;
      group_flag <= item_flag;
      for (int j = 0; j < 8; j++) begin
        group_values[j] <= item_values[j];
      end
    end
  end

  // Find the narrowest width that holds all eight values
  // The width is kept one-hot, so that it picks the layout in one AND-OR
  // level rather than through a decoder and a mux tree.
  always_comb begin
    spread = '0;
    for (int j = 0; j < 8; j++) begin
      spread = spread | (group_values[j] ^ {16{group_values[j][15]}});
    end
    wider = 1'b0;
    for (int b = 14; b >= 1; b--) begin
      width_select[b + 2] = spread[b] & ~wider;
      wider = wider | spread[b];
    end
    width_select[2] = ~wider;
  end

  // Lay out the group for every width
  for (genvar w = 2; w <= 16; w++) begin : g_width
    always_comb begin
      candidate[w] = '0;
      candidate[w][131:128] = 4'(w - 1);
      for (int j = 0; j < 8; j++) begin
        candidate[w][127 - j * w -: w] = group_values[j][w-1:0];
      end
    end
  end

  // Select the layout of the width, or the end code with version and flag
  always_comb begin
    formed_bits = '0;
    formed_length = '0;
    for (int w = 2; w <= 16; w++) begin
      if (width_select[w]) begin
        formed_bits = formed_bits | candidate[w];
        formed_length = formed_length | 8'(4 + 8 * w);
      end
    end
    if (group_end) begin
      formed_bits = {4'b0000, version, group_flag, 119'd0};
      formed_length = 8'd13;
    end
  end

  // Feed the item to the word builder 64 bits at a time
  assign chunk_go = word_room & ~tail_flush;
  assign chunk_final = shift_length <= 8'd64;
  assign shift_finish = shift_valid & chunk_go & chunk_final;
  assign shift_take = group_valid & (~shift_valid | shift_finish);

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else if (shift_take) begin
      shift_valid <= 1'b1;
    end else if (shift_finish) begin
      shift_valid <= 1'b0;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (shift_take) begin
      shift_bits <= formed_bits;
      shift_length <= formed_length;
      shift_end <= group_end;
    end else if (shift_valid && chunk_go) begin
      shift_bits <= {shift_bits[67:0], 64'd0};
      shift_length <= shift_length - 8'd64;
    end
  end

  // Append the chunk behind the bits already waiting
  assign chunk = shift_bits[131:68];
  assign chunk_length = chunk_final ? shift_length[6:0] : 7'd64;
  assign merged = {accumulator, 64'd0} | ({chunk, 64'd0} >> accumulator_length);
  assign merged_length = 8'(accumulator_length) + 8'(chunk_length);

  // Emit full words, and the last word of a frame padded with zeros
  always_comb begin
    word_valid = 1'b0;
    word_data = merged[127:64];
    word_last = 1'b0;
    if (word_room && tail_flush) begin
      word_valid = 1'b1;
      word_data = accumulator;
      word_last = 1'b1;
    end else if (shift_valid && chunk_go) begin
      if (merged_length >= 8'd64) begin
        word_valid = 1'b1;
        word_last = shift_end & chunk_final & (merged_length == 8'd64);
      end else if (shift_end && chunk_final) begin
        word_valid = 1'b1;
        word_last = 1'b1;
      end
    end
  end

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_length <= '0;
      tail_flush <= 1'b0;
    end else if (word_room && tail_flush) begin
      accumulator <= '0;
      accumulator_length <= '0;
      tail_flush <= 1'b0;
    end else if (shift_valid && chunk_go) begin
      if (merged_length >= 8'd64) begin
        accumulator <= merged[63:0];
        accumulator_length <= 6'(merged_length - 8'd64);
        tail_flush <= shift_end & chunk_final & (merged_length != 8'd64);
      end else if (shift_end && chunk_final) begin
        accumulator <= '0;
        accumulator_length <= '0;
      end else begin
        accumulator <= merged[127:64];
        accumulator_length <= 6'(merged_length);
      end
    end
  end

  assign packer_busy = held_valid | (collect_state != COLLECT) | (waiting_count != '0) | group_valid
                     | shift_valid | tail_flush | (accumulator_length != '0);

endmodule
