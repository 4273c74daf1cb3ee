// Lane framer

module roi_lane_framer #(
  parameter logic [1:0] QUADRANT = 2'd0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_link_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_core_rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        tag_valid,
  input  logic [14:0] tag,
  input  logic [7:0]  lost_count,
  input  logic [7:0]  dropped_count,
  input  logic [7:0]  ignored_count,
  input  logic [7:0]  bad_packets,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic [31:0] lane_data,
  output logic        lane_last
);

  localparam logic [7:0]  HEADER_CODE = 8'hA5;
  localparam logic [7:0]  TRAILER_CODE = 8'h5A;
  localparam logic [31:0] CLOSING_WORD = {TRAILER_CODE, 7'd0, 1'b1, 16'd0};

  logic        core_gated_clk;
  logic        link_gated_clk;

  logic        tag_valid_near;
  logic [14:0] tag_near;
  logic [31:0] status_word;

  logic        lane_down;
  logic [14:0] tag_head;
  logic [14:0] tag_tail;
  logic [1:0]  tag_count;
  logic        frame_open;
  logic        frame_dropping;
  logic        trailer_pending;
  logic        discard;
  logic [8:0]  word_count;

  logic        word_valid;
  logic        word_header;
  logic        word_trailer;
  logic        trailer_sent;
  logic [63:0] word_data;

  logic        full;
  logic        header_phase;
  logic        word_leaves;
  logic        word_free;
  logic        make_header;
  logic        load_trailer;
  logic        accept;
  logic        keep_word;
  logic        tag_taken;
  logic        tag_stored;
  logic        tag_pop;
  logic        send_trailer;
  logic        crc_valid;
  logic        crc_busy;
  logic [31:0] crc;
  logic [31:0] header_word;
  logic [31:0] trailer_word;
  logic [64:0] write_data;

  logic        core_down;
  logic        cut_pending;
  logic        closing_due;
  logic        half;
  logic        link_frame_open;
  logic        empty;
  logic        load;
  logic        open_after;
  logic        read_enable;
  logic [64:0] read_data;
  logic        held_valid;
  logic [64:0] held_word;
  logic [31:0] low_half;
  logic        low_last;

  // Run the core side only while it has work
  // Keep the gate open during reset, because a reset that arrives without an
  // edge would otherwise leave the registers behind it in their start state.
  roi_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (tag_valid || tag_valid_near || in_valid || frame_open || trailer_pending || word_valid || crc_busy ||
                  tag_count != 2'd0 || lane_down || !core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (core_gated_clk)
  );

  // Register the link reset copy before the core side acts on it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_down <= 1'b0;
    end else begin
      lane_down <= !core_link_rst_n;
    end
  end

  // Register the tag and the counters beside the framer
  // The slot manager sits up to 3 mm away. A tag reaches the partition many
  // cycles before its first output word, so the extra cycle costs nothing.
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_valid_near <= 1'b0;
      tag_near <= '0;
      status_word <= '0;
    end else begin
      tag_valid_near <= tag_valid;
      if (tag_valid) begin
        tag_near <= tag;
      end
      status_word <= {lost_count, dropped_count, ignored_count, bad_packets};
    end
  end

  // Queue the tags of issued slots
  assign tag_taken = tag_pop && tag_count != 2'd0;
  assign tag_stored = tag_valid_near && (tag_count != 2'd2 || tag_taken);

  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + {1'b0, tag_stored} - {1'b0, tag_taken};
      if (tag_taken && tag_count == 2'd2) begin
        tag_head <= tag_tail;
      end else if (tag_stored && tag_count == (tag_taken ? 2'd1 : 2'd0)) begin
        tag_head <= tag_near;
      end
      if (tag_stored && tag_count == (tag_taken ? 2'd2 : 2'd1)) begin
        tag_tail <= tag_near;
      end
    end
  end

  // Pass each word through one register on its way into the FIFO
  // A trailer leaves only once the CRC over the whole frame, the trailer
  // word included, stands in the CRC register.
  assign word_leaves = word_valid && !full && (!word_trailer || (trailer_sent && !crc_busy));
  assign word_free = !word_valid || word_leaves;

  // Choose the next word: header, payload or trailer
  assign header_phase = !frame_open && !trailer_pending;
  assign make_header = !lane_down && header_phase && tag_count != 2'd0 && word_free;
  assign load_trailer = !lane_down && trailer_pending && word_free;

  // Keep taking words while the link is in reset, so that decoding goes on
  assign in_ready = lane_down || (frame_open && (frame_dropping || word_free));
  assign accept = in_valid && in_ready;
  assign keep_word = accept && !lane_down && !frame_dropping;
  assign tag_pop = make_header || (accept && !frame_open);

  assign header_word = {HEADER_CODE, QUADRANT, discard, 6'd0, tag_head};
  assign trailer_word = {TRAILER_CODE, 7'd0, 1'b0, 7'd0, word_count};

  // Hold the trailer word in the low half, where the CRC unit takes a half word
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
      word_trailer <= 1'b0;
      trailer_sent <= 1'b0;
      word_data <= '0;
    end else if (lane_down) begin
      word_valid <= 1'b0;
      trailer_sent <= 1'b0;
    end else begin
      if (make_header || keep_word || load_trailer) begin
        word_valid <= 1'b1;
        word_header <= make_header;
        word_trailer <= load_trailer;
      end else if (word_leaves) begin
        word_valid <= 1'b0;
      end
      if (make_header) begin
        word_data <= {header_word, status_word};
      end else if (load_trailer) begin
        word_data <= {32'd0, trailer_word};
      end else if (keep_word) begin
        word_data <= in_data;
      end
      if (word_leaves) begin
        trailer_sent <= 1'b0;
      end else if (send_trailer) begin
        trailer_sent <= 1'b1;
      end
    end
  end

  // Feed the CRC unit each word as it enters the FIFO, and the trailer as soon as it is held
  assign send_trailer = word_valid && word_trailer && !trailer_sent;
  assign crc_valid = (word_leaves && !word_trailer) || send_trailer;

  roi_crc32 u_crc (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .clear      (lane_down),
    .data_valid (crc_valid),
    .data_first (word_header),
    .data_half  (word_trailer),
    .data       (word_data),
    .busy       (crc_busy),
    .crc        (crc)
  );

  assign write_data = word_trailer ? {word_data[31:0], ~crc, 1'b1} : {word_data, 1'b0};

  // Track the frame on the core side
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      frame_dropping <= 1'b0;
      trailer_pending <= 1'b0;
      discard <= 1'b0;
      word_count <= '0;
    end else if (lane_down) begin
      trailer_pending <= 1'b0;
      discard <= 1'b1;
      if (accept) begin
        frame_open <= !in_last;
        frame_dropping <= !in_last;
      end else if (frame_open) begin
        frame_dropping <= 1'b1;
      end
    end else begin
      if (make_header) begin
        frame_open <= 1'b1;
        frame_dropping <= 1'b0;
        discard <= 1'b0;
        word_count <= '0;
      end
      if (keep_word) begin
        word_count <= word_count + 9'd1;
        trailer_pending <= in_last;
      end
      if (accept && in_last) begin
        frame_open <= 1'b0;
        frame_dropping <= 1'b0;
      end
      if (load_trailer) begin
        trailer_pending <= 1'b0;
      end
    end
  end

  // Cross to the link clock
  roi_lane_fifo u_fifo (
    .core_clk       (core_clk),
    .core_gated_clk (core_gated_clk),
    .core_rst_n     (core_rst_n),
    .link_clk       (link_clk),
    .link_gated_clk (link_gated_clk),
    .link_rst_n     (link_rst_n),
    .test_mode      (test_mode),
    .write_enable   (word_leaves),
    .write_clear    (lane_down),
    .write_data     (write_data),
    .full           (full),
    .read_enable    (read_enable),
    .read_clear     (core_down),
    .empty          (empty),
    .read_data      (read_data)
  );

  // Register the core reset copy before the link side acts on it
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      core_down <= 1'b0;
    end else begin
      core_down <= !link_core_rst_n;
    end
  end

  // Run the link side only while it has a word to send, and during reset
  roi_clock_gate u_link_gate (
    .clk         (link_clk),
    .enable      (lane_valid || held_valid || !empty || core_down || !link_rst_n),
    .test_enable (test_mode),
    .gated_clk   (link_gated_clk)
  );

  // Read the next FIFO word into a holding register ahead of the lane
  // Refill it only while it is empty, so that the 16-way read is not timed
  // through lane_ready. The low half waits in a register of its own, which
  // frees the holding register one lane word early and keeps the lane busy.
  assign load = !lane_valid || lane_ready;
  assign open_after = (lane_valid && lane_ready) ? !lane_last : link_frame_open;
  assign closing_due = core_down || cut_pending;
  assign read_enable = !closing_due && !empty && !held_valid;

  always_ff @(posedge link_gated_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
    end else if (closing_due) begin
      held_valid <= 1'b0;
    end else if (read_enable) begin
      held_valid <= 1'b1;
      held_word <= read_data;
    end else if (load && !half) begin
      held_valid <= 1'b0;
    end
  end

  // Send each FIFO word as two lane words, high half first
  always_ff @(posedge link_gated_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      lane_valid <= 1'b0;
      lane_data <= '0;
      lane_last <= 1'b0;
      half <= 1'b0;
      low_half <= '0;
      low_last <= 1'b0;
      link_frame_open <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      link_frame_open <= open_after;
      // Close a frame that the core reset cut, once the word on the lane has
      // gone, even when that happens after the core reset has ended
      cut_pending <= closing_due && !load;
      if (closing_due) begin
        half <= 1'b0;
        if (load) begin
          lane_valid <= open_after;
          lane_data <= CLOSING_WORD;
          lane_last <= 1'b1;
        end
      end else if (load) begin
        if (half) begin
          lane_valid <= 1'b1;
          lane_data <= low_half;
          lane_last <= low_last;
          half <= 1'b0;
        end else begin
          lane_valid <= held_valid;
          if (held_valid) begin
            lane_data <= held_word[64:33];
            lane_last <= 1'b0;
            low_half <= held_word[32:1];
            low_last <= held_word[0];
            half <= 1'b1;
          end
        end
      end
    end
  end

endmodule
