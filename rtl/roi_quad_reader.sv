// Slot reader

module roi_quad_reader #(
  parameter int PIXELS_PER_CYCLE = 4,
  parameter int FIFO_DEPTH = 12
) (
  input  logic        core_clk,
  input  logic        decode_clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        rd_valid,
  input  logic [2:0]  rd_slot,
  output logic        rd_done,
  input  logic [63:0] row_mask,
  input  logic        settings_pending,
  input  logic        pedestal_pending,
  input  logic        pedestal_write,
  input  logic [3:0]  entry_freed,
  input  logic        beat_emitted,
  input  logic        beat_popped,
  output logic        emit_allowed,
  output logic        read_memory,
  output logic        read_bank,
  output logic        read_half,
  output logic [8:0]  read_address,
  output logic [1:0]  read_entry,
  output logic [7:0]  read_row,
  output logic        land_valid,
  output logic [1:0]  land_entry,
  output logic [5:0]  land_half_row,
  output logic        land_blank,
  output logic        land_last,
  output logic        land_flag,
  output logic        reader_busy,
  output logic        reader_reading
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic                   command_valid;
  logic [2:0]             command_slot;
  logic [2:0]             queue_slot [2];
  logic [1:0]             queue_count;
  logic                   active;
  logic [2:0]             slot;
  logic [5:0]             half_row;
  logic                   second;
  logic                   blank;
  logic                   flag;
  logic                   start_ready;
  logic                   going;
  logic                   flow_ok;
  logic                   issue;
  logic                   start;
  logic [2:0]             current_slot;
  logic [5:0]             current_half_row;
  logic                   current_second;
  logic                   current_blank;
  logic                   current_flag;
  logic [5:0]             first_half_row;
  logic [5:0]             next_half_row;
  logic                   next_found;
  logic                   pair_last;
  logic                   pair_valid;
  logic [2:0]             pair_slot;
  logic [5:0]             pair_half_row;
  logic                   pair_second;
  logic                   pair_blank;
  logic                   pair_is_last;
  logic                   pair_flag;
  logic                   read_valid;
  logic                   tag_valid;
  logic [1:0]             tag_entry;
  logic [5:0]             tag_half_row;
  logic                   tag_blank;
  logic                   tag_last;
  logic                   tag_flag;
  logic [5:0]             read_half_row;
  logic                   read_blank;
  logic                   read_last;
  logic                   read_flag;
  logic [COUNT_WIDTH-1:0] beats_reserved;
  logic [3:0]             entry_reserved;
  logic [3:0]             pair_entries;
  logic [63:0]            rows_after;

  // Register the read command at its pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    command_slot <= rd_slot;
  end

  // Find the first needed half row, and the next one after the current
  always_comb begin
    first_half_row = '0;
    for (int h = 63; h >= 0; h--) begin
      if (row_mask[h]) begin
        first_half_row = 6'(h);
      end
    end
  end

  // Search from the half row register itself
  // The next half row is only taken on the second read of an active pair,
  // where the current half row is that register, so the search skips the
  // select of the current half row.
  always_comb begin
    for (int h = 0; h < 64; h++) begin
      rows_after[h] = row_mask[h] & (6'(h) > half_row);
    end
    next_found = |rows_after;
    next_half_row = '0;
    for (int h = 63; h >= 0; h--) begin
      if (rows_after[h]) begin
        next_half_row = 6'(h);
      end
    end
  end

  // Choose the next pair on even phase
  assign start_ready = ~active & (queue_count != 2'd0) & ~settings_pending;
  assign going = active | start_ready;
  assign current_slot = active ? slot : queue_slot[0];
  assign current_half_row = active ? half_row : first_half_row;
  assign current_second = active & second;
  assign current_blank = active ? blank : (row_mask == 64'd0);
  assign current_flag = active & flag;
  assign pair_entries = current_second ? 4'b1010 : 4'b0101;

  // Reserve output space at four pixels, reorder entries below that
  // At four pixels a cycle the datapath never waits, so a landing read always
  // finds its entry consumed. Narrower datapaths wait until both entries of the
  // pair are free, which the read lands two cycles later at the earliest.
  if (PIXELS_PER_CYCLE == 4) begin : g_full_rate
    assign flow_ok = beats_reserved <= COUNT_WIDTH'(FIFO_DEPTH - 2);
    assign emit_allowed = 1'b1;
  end else begin : g_narrow
    assign flow_ok = (entry_reserved & ~entry_freed & pair_entries) == 4'd0;
    assign emit_allowed = beats_reserved < COUNT_WIDTH'(FIFO_DEPTH);
  end

  // Pause a pair for a held pedestal row
  assign issue = ~phase & going & flow_ok & ~pedestal_pending;
  assign start = issue & ~active;
  assign pair_last = current_second & (current_blank | ~next_found);

  // Update the slot state
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      half_row <= '0;
      second <= 1'b0;
      blank <= 1'b0;
      flag <= 1'b0;
    end else begin
      if (issue) begin
        slot <= current_slot;
        blank <= current_blank;
        if (!current_second) begin
          active <= 1'b1;
          second <= 1'b1;
          half_row <= current_half_row;
        end else begin
          second <= 1'b0;
          half_row <= next_half_row;
          if (pair_last) begin
            active <= 1'b0;
          end
        end
      end
      if (start) begin
        flag <= 1'b0;
      end else if (pedestal_write && active) begin
        flag <= 1'b1;
      end
    end
  end

  // Queue up to two read commands
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(command_valid) - 2'(start);
    end
  end

  always_ff @(posedge decode_clk) begin
    if (start) begin
      queue_slot[0] <= queue_slot[1];
    end
    if (command_valid) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && start)) begin
        queue_slot[0] <= command_slot;
      end else begin
        queue_slot[1] <= command_slot;
      end
    end
  end

  // Hold the pair for its bank B read
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= issue;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (issue) begin
      pair_slot <= current_slot;
      pair_half_row <= current_half_row;
      pair_second <= current_second;
      pair_blank <= current_blank;
      pair_is_last <= pair_last;
      pair_flag <= current_flag;
    end
  end

  // Describe the read of the next cycle
  assign read_valid = phase ? pair_valid : issue;
  assign read_bank = phase;
  assign read_half = phase ? pair_second : current_second;
  assign read_address = phase ? {pair_slot, pair_half_row} : {current_slot, current_half_row};
  assign read_half_row = phase ? pair_half_row : current_half_row;
  assign read_blank = phase ? pair_blank : current_blank;
  assign read_last = phase & pair_is_last;
  assign read_flag = phase ? pair_flag : current_flag;
  assign read_memory = read_valid & ~read_blank;
  assign read_entry = {read_bank, read_half};
  assign read_row = {read_half_row, read_entry};

  // Follow each read to its landing in the reorder buffer
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      tag_valid <= read_valid;
      land_valid <= tag_valid;
    end
  end

  always_ff @(posedge decode_clk) begin
    tag_entry <= read_entry;
    tag_half_row <= read_half_row;
    tag_blank <= read_blank;
    tag_last <= read_last;
    tag_flag <= read_flag;
    land_entry <= tag_entry;
    land_half_row <= tag_half_row;
    land_blank <= tag_blank;
    land_last <= tag_last;
    land_flag <= tag_flag;
  end

  // Signal a slot read once its last read is done
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_done <= 1'b0;
    end else begin
      rd_done <= tag_valid & tag_last;
    end
  end

  // Count output beats that are reserved but not yet taken by the packer
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_reserved <= '0;
    end else if (PIXELS_PER_CYCLE == 4) begin
      beats_reserved <= beats_reserved + (issue ? COUNT_WIDTH'(2) : '0) - COUNT_WIDTH'(beat_popped);
    end else begin
      beats_reserved <= beats_reserved + COUNT_WIDTH'(beat_emitted) - COUNT_WIDTH'(beat_popped);
    end
  end

  // Reserve reorder entries from issue until consumed
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_reserved <= '0;
    end else begin
      entry_reserved <= (entry_reserved & ~entry_freed) | (issue ? pair_entries : 4'd0);
    end
  end

  assign reader_reading = active | pair_valid | tag_valid | land_valid;
  assign reader_busy = reader_reading | command_valid | (queue_count != 2'd0) | (beats_reserved != '0);

endmodule
