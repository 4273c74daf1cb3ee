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

  typedef enum logic {
    COLLECT,
    FLUSH_GROUP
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
  logic           item_last;
  logic           item_flag;
  logic [15:0]    item_values [8];
  logic           group_valid;
  logic           group_end;
  logic           group_last;
  logic           group_flag;
  logic [15:0]    group_values [8];
  logic           group_free;
  logic [15:0]    spread;
  logic           wider;
  logic [16:2]    width_select;
  logic [12:0]    end_bits;
  logic [144:0]   candidate [2:16];
  logic [144:0]   formed_bits;
  logic [7:0]     formed_length;
  logic           staged_valid [2];
  logic [144:0]   staged_bits [2];
  logic [7:0]     staged_length [2];
  logic           staged_last [2];
  logic           staged_write;
  logic           staged_read;
  logic           staged_take;
  logic           merge_take;
  logic [144:0]   accumulator;
  logic [7:0]     accumulator_length;
  logic [5:0]     shift_places;
  logic           tail_flush;
  logic [208:0]   merged;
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
  // The last group of a frame carries the end code behind it, so the end
  // code costs no cycle of its own unless the frame ends on a group boundary.
  always_comb begin
    held_take = 1'b0;
    item_valid = 1'b0;
    item_end = 1'b0;
    item_last = 1'b0;
    item_flag = waiting_flag;
    for (int j = 0; j < 8; j++) begin
      item_values[j] = gathered[j];
    end
    if (collect_state == COLLECT) begin
      held_take = held_valid & group_free;
      item_flag = held_flag;
      if (total >= 4'd8) begin
        item_valid = 1'b1;
        item_last = held_last & (total == 4'd8);
      end else if (held_last) begin
        item_valid = 1'b1;
        item_end = (total == 4'd0);
        item_last = 1'b1;
        for (int j = 0; j < 8; j++) begin
          if (4'(j) >= total) begin
            item_values[j] = 16'd0;
          end
        end
      end
      item_valid = item_valid & held_take;
    end else begin
      item_valid = group_free;
      item_last = 1'b1;
      for (int j = 0; j < 8; j++) begin
        item_values[j] = (4'(j) < waiting_count) ? waiting[j] : 16'd0;
      end
    end
  end

  // Keep the remainder and follow the frame end
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_state <= COLLECT;
      waiting_count <= '0;
      waiting_flag <= 1'b0;
    end else if (collect_state == COLLECT) begin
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
        end
      end
    end else if (group_free) begin
      waiting_count <= '0;
      collect_state <= COLLECT;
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
  assign group_free = ~group_valid | staged_take;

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
      group_last <= item_last;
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

  // Lay out the group for every width, with the end code behind a last group
  assign end_bits = {4'b0000, version, group_flag};

  for (genvar w = 2; w <= 16; w++) begin : g_width
    always_comb begin
      candidate[w] = '0;
      candidate[w][144:141] = 4'(w - 1);
      for (int j = 0; j < 8; j++) begin
        candidate[w][140 - j * w -: w] = group_values[j][w-1:0];
      end
      if (group_last) begin
        candidate[w][140 - 8 * w -: 13] = end_bits;
      end
    end
  end

  // Select the layout of the width, or the end code alone
  always_comb begin
    formed_bits = '0;
    formed_length = '0;
    for (int w = 2; w <= 16; w++) begin
      if (width_select[w]) begin
        formed_bits = formed_bits | candidate[w];
        formed_length = formed_length | (group_last ? 8'(17 + 8 * w) : 8'(4 + 8 * w));
      end
    end
    if (group_end) begin
      formed_bits = {end_bits, 132'd0};
      formed_length = 8'd13;
    end
  end

  // Queue two formed items for the word builder
  // The second entry takes the group that arrives while the output pauses,
  // so a pause of the framer does not stall the packer input, which runs at
  // the reader's rate and could never catch up.
  assign merge_take = staged_valid[staged_read] & word_room & ~tail_flush & (accumulator_length < 8'd64);
  assign staged_take = group_valid & (~staged_valid[staged_write] | merge_take);

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid[0] <= 1'b0;
      staged_valid[1] <= 1'b0;
      staged_write <= 1'b0;
      staged_read <= 1'b0;
    end else begin
      if (merge_take) begin
        staged_valid[staged_read] <= 1'b0;
        staged_read <= ~staged_read;
      end
      if (staged_take) begin
        staged_valid[staged_write] <= 1'b1;
        staged_write <= ~staged_write;
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    if (staged_take) begin
      staged_bits[staged_write] <= formed_bits;
      staged_length[staged_write] <= formed_length;
      staged_last[staged_write] <= group_last;
    end
  end

  // Append the head item behind the bits already waiting
  // An item is taken only while fewer than 64 bits wait, so the shift stays
  // within 63 places and what is left after one word fits in 145 bits. The
  // output word rate alone then limits the packer.
  assign merged = {accumulator, 64'd0} | ({staged_bits[staged_read], 64'd0} >> shift_places);
  assign merged_length = accumulator_length + staged_length[staged_read];

  // Emit full words, and the last word of a frame padded with zeros
  // Both outcomes are formed from registers and word_room only picks one, so
  // the output space never reaches the shifter. The end of a frame can
  // leave more than one word behind it, so the tail keeps new items out until
  // its last word has gone.
  always_comb begin
    word_data = (tail_flush || accumulator_length >= 8'd64) ? accumulator[144:81] : merged[208:145];
    if (merge_take) begin
      word_valid = staged_last[staged_read] | (merged_length >= 8'd64);
      word_last = staged_last[staged_read] & (merged_length <= 8'd64);
    end else begin
      word_valid = word_room & (tail_flush | (accumulator_length >= 8'd64));
      word_last = word_room & tail_flush & (accumulator_length <= 8'd64);
    end
  end

  // Copy the low length bits for the shifter
  // The shifter loads its select lines with over a hundred inputs each, so a
  // copy of its own keeps that load off the length sum and its compares.
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_places <= '0;
    end else if (merge_take) begin
      if (staged_last[staged_read] && merged_length <= 8'd64) begin
        shift_places <= '0;
      end else begin
        shift_places <= merged_length[5:0];
      end
    end else if (word_room) begin
      if (tail_flush && accumulator_length <= 8'd64) begin
        shift_places <= '0;
      end
    end
  end

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_length <= '0;
      tail_flush <= 1'b0;
    end else if (merge_take) begin
      if (staged_last[staged_read] && merged_length <= 8'd64) begin
        accumulator <= '0;
        accumulator_length <= '0;
      end else if (merged_length >= 8'd64) begin
        accumulator <= merged[144:0];
        accumulator_length <= merged_length - 8'd64;
        tail_flush <= staged_last[staged_read];
      end else begin
        accumulator <= merged[208:64];
        accumulator_length <= merged_length;
      end
    end else if (word_room) begin
      if (tail_flush && accumulator_length <= 8'd64) begin
        accumulator <= '0;
        accumulator_length <= '0;
        tail_flush <= 1'b0;
      end else if (accumulator_length >= 8'd64) begin
        accumulator <= {accumulator[80:0], 64'd0};
        accumulator_length <= accumulator_length - 8'd64;
      end
    end
  end

  assign packer_busy = held_valid | (collect_state != COLLECT) | (waiting_count != '0) | group_valid
                     | staged_valid[0] | staged_valid[1] | tail_flush | (accumulator_length != '0);

endmodule
