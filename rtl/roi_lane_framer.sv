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
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CLOSING_WORD = {TRAILER_CODE, 7'd0, 1'b1, 16'd0};

  logic        core_gated_clk;
  logic        link_gated_clk;

  logic        lane_down;
  logic [14:0] tag_head;
  logic [14:0] tag_tail;
  logic [1:0]  tag_count;
  logic        frame_open;
  logic        frame_dropping;
  logic        trailer_pending;
  logic        discard;
  logic [8:0]  word_count;
  logic [31:0] crc;

  logic        full;
  logic        header_phase;
  logic        make_header;
  logic        write_trailer;
  logic        accept;
  logic        keep_word;
  logic        tag_taken;
  logic        tag_stored;
  logic        tag_pop;
  logic        write_enable;
  logic [31:0] header_word;
  logic [31:0] status_word;
  logic [31:0] trailer_word;
  logic [31:0] crc_seed;
  logic [63:0] crc_data;
  logic [31:0] crc_next;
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

  // Run the core side only while it has work
  // Keep the gate open during reset, because a reset that arrives without an
  // edge would otherwise leave the registers behind it in their start state.
  roi_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (tag_valid || in_valid || frame_open || trailer_pending || tag_count != 2'd0 || lane_down || !core_rst_n),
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

  // Queue the tags of issued slots
  assign tag_taken = tag_pop && tag_count != 2'd0;
  assign tag_stored = tag_valid && (tag_count != 2'd2 || tag_taken);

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
        tag_head <= tag;
      end
      if (tag_stored && tag_count == (tag_taken ? 2'd2 : 2'd1)) begin
        tag_tail <= tag;
      end
    end
  end

  // Choose the word for the FIFO: header, payload or trailer
  assign header_phase = !frame_open && !trailer_pending;
  assign make_header = !lane_down && header_phase && tag_count != 2'd0 && !full;
  assign write_trailer = !lane_down && trailer_pending && !full;

  // Keep taking words while the link is in reset, so that decoding goes on
  assign in_ready = lane_down || (frame_open && (frame_dropping || !full));
  assign accept = in_valid && in_ready;
  assign keep_word = accept && !lane_down && !frame_dropping;
  assign tag_pop = make_header || (accept && !frame_open);
  assign write_enable = make_header || keep_word || write_trailer;

  assign header_word = {HEADER_CODE, QUADRANT, discard, 6'd0, tag_head};
  assign status_word = {lost_count, dropped_count, ignored_count, bad_packets};
  assign trailer_word = {TRAILER_CODE, 7'd0, 1'b0, 7'd0, word_count};

  // Take the trailer through the same CRC unit: with a zero seed, the low half
  // carries the running CRC byte-swapped into the trailer word
  always_comb begin
    if (header_phase) begin
      crc_seed = CRC_INIT;
      crc_data = {header_word, status_word};
    end else if (trailer_pending) begin
      crc_seed = '0;
      crc_data = {32'd0, trailer_word ^ {crc[7:0], crc[15:8], crc[23:16], crc[31:24]}};
    end else begin
      crc_seed = crc;
      crc_data = in_data;
    end
  end

  roi_crc32 u_crc (
    .crc_in  (crc_seed),
    .data    (crc_data),
    .crc_out (crc_next)
  );

  always_comb begin
    if (header_phase) begin
      write_data = {header_word, status_word, 1'b0};
    end else if (trailer_pending) begin
      write_data = {trailer_word, ~crc_next, 1'b1};
    end else begin
      write_data = {in_data, 1'b0};
    end
  end

  // Track the frame on the core side
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      frame_dropping <= 1'b0;
      trailer_pending <= 1'b0;
      discard <= 1'b0;
      word_count <= '0;
      crc <= '0;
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
        crc <= crc_next;
      end
      if (keep_word) begin
        word_count <= word_count + 9'd1;
        crc <= crc_next;
        trailer_pending <= in_last;
      end
      if (accept && in_last) begin
        frame_open <= 1'b0;
        frame_dropping <= 1'b0;
      end
      if (write_trailer) begin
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
    .write_enable   (write_enable),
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
    .enable      (lane_valid || !empty || core_down || !link_rst_n),
    .test_enable (test_mode),
    .gated_clk   (link_gated_clk)
  );

  // Send each FIFO word as two lane words, high half first
  assign load = !lane_valid || lane_ready;
  assign open_after = (lane_valid && lane_ready) ? !lane_last : link_frame_open;
  assign closing_due = core_down || cut_pending;
  assign read_enable = load && !closing_due && !empty && half;

  always_ff @(posedge link_gated_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      lane_valid <= 1'b0;
      lane_data <= '0;
      lane_last <= 1'b0;
      half <= 1'b0;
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
        lane_valid <= !empty;
        if (!empty) begin
          half <= !half;
          lane_data <= half ? read_data[32:1] : read_data[64:33];
          lane_last <= half && read_data[0];
        end
      end
    end
  end

endmodule
