// Configuration decoder

module roi_config_decoder (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        dl_valid,
  input  logic [15:0] dl_data,
  output logic [3:0]  cfg_valid,
  output logic [1:0]  cfg_op,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_data,
  output logic [7:0]  bad_packets
);

  localparam logic [3:0]  HEADER_CODE = 4'hC;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] REGISTER_COUNT = 16'd14;
  localparam logic [1:0]  OP_REGISTER = 2'd0;
  localparam logic [1:0]  OP_PEDESTAL = 2'd1;
  localparam logic [1:0]  OP_COMMIT = 2'd2;
  localparam int          BANKS = 2;
  localparam int          ENTRIES = 8;

  typedef enum logic [1:0] {
    HUNT,
    BODY,
    CHECK
  } parse_state_t;

  logic        word_valid;
  logic [15:0] word;
  logic        pin_clk;
  logic        parse_clk;
  logic        emit_clk;
  logic        output_clk;

  parse_state_t state;
  logic        packet_pedestal;
  logic [2:0]  packet_last_entry;
  logic [3:0]  packet_mask;
  logic [3:0]  position;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [3:0]  address;
  logic        address_ok;
  logic        write_bank;

  logic        header_ok;
  logic        body_last;
  logic        entry_write;
  logic [2:0]  entry_index;
  logic        check_good;
  logic        check_bad;

  logic [19:0] entry [BANKS][ENTRIES];
  logic [1:0]  bank_ready;
  logic [1:0]  bank_pedestal;
  logic [2:0]  bank_last_entry [BANKS];
  logic [3:0]  bank_mask [BANKS];

  logic        emit_bank;
  logic [2:0]  emit_index;
  logic        commit_pending;
  logic [7:0]  version;
  logic        emit_enable;
  logic        launch_commit;
  logic        launch_entry;
  logic        bank_done;
  logic [19:0] emit_entry;
  logic [1:0]  bank_clear;
  logic [1:0]  bank_set;

  // Register the downlink beside the pins
  roi_clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      (dl_valid),
    .test_enable (test_mode),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= dl_valid;
    end
  end

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= dl_data;
    end
  end

  // Check the header fields
  always_comb begin
    header_ok = word[15:12] == HEADER_CODE && word[11:8] != 4'd0;
    if (word[7]) begin
      header_ok = header_ok && word[6:0] == 7'd0;
    end else begin
      header_ok = header_ok && word[6:5] == 2'd0 && word[4:0] != 5'd0 && word[4:0] <= 5'd8;
    end
  end

  // Find where the body ends and which entry a word fills
  assign body_last = packet_pedestal ? position == 4'd4 : position == {packet_last_entry, 1'b1};
  assign entry_write = packet_pedestal || position[0];
  assign entry_index = packet_pedestal ? position[2:0] : position[3:1];

  assign check_good = word_valid && state == CHECK && word == crc && address_ok;
  assign check_bad = word_valid && ((state == CHECK && !check_good) || (state == HUNT && word[15:12] == HEADER_CODE && !header_ok));

  // Run the packet checksum
  roi_crc16 u_crc (
    .crc_in  (state == HUNT ? CRC_INIT : crc),
    .data    (word),
    .crc_out (crc_next)
  );

  // Parse one word per downlink cycle
  // Keep the gate open during reset, because a reset that arrives without an
  // edge would otherwise leave the parser and its counter in their start state.
  roi_clock_gate u_parse_gate (
    .clk         (core_clk),
    .enable      (word_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      packet_pedestal <= 1'b0;
      packet_last_entry <= '0;
      packet_mask <= '0;
      position <= '0;
      crc <= '0;
      address <= '0;
      address_ok <= 1'b0;
      write_bank <= 1'b0;
      bad_packets <= '0;
    end else begin
      if (check_bad) begin
        bad_packets <= bad_packets + 8'd1;
      end
      case (state)
        HUNT: begin
          if (header_ok) begin
            state <= BODY;
            packet_pedestal <= word[7];
            packet_last_entry <= word[2:0] - 3'd1;
            packet_mask <= word[11:8];
            position <= '0;
            crc <= crc_next;
            address_ok <= 1'b1;
          end
        end
        BODY: begin
          position <= position + 4'd1;
          crc <= crc_next;
          if (!packet_pedestal && !position[0]) begin
            address <= word[3:0];
            address_ok <= address_ok && word < REGISTER_COUNT;
          end
          if (body_last) begin
            state <= CHECK;
          end
        end
        default: begin
          state <= HUNT;
          if (check_good) begin
            write_bank <= !write_bank;
          end
        end
      endcase
    end
  end

  // Hold each body word in its own gated entry
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic        entry_clk;
      logic [19:0] entry_word;

      roi_clock_gate u_entry_gate (
        .clk         (parse_clk),
        .enable      (word_valid && state == BODY && entry_write && write_bank == 1'(b) && entry_index == 3'(i)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= {address, word};
      end

      assign entry[b][i] = entry_word;
    end

    // Describe a checked packet until it has been sent
    always_ff @(posedge parse_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_pedestal[b] <= 1'b0;
        bank_last_entry[b] <= '0;
        bank_mask[b] <= '0;
      end else if (check_good && write_bank == 1'(b)) begin
        bank_pedestal[b] <= packet_pedestal;
        bank_last_entry[b] <= packet_last_entry;
        bank_mask[b] <= packet_mask;
      end
    end

    assign bank_set[b] = check_good && write_bank == 1'(b);
    assign bank_clear[b] = bank_done && emit_bank == 1'(b);
  end

  // Send checked packets in order, one operation per cycle
  assign launch_commit = commit_pending;
  assign launch_entry = !commit_pending && bank_ready[emit_bank];
  assign bank_done = launch_entry && (bank_pedestal[emit_bank] || emit_index == bank_last_entry[emit_bank]);
  assign emit_entry = entry[emit_bank][emit_index];
  assign emit_enable = check_good || bank_ready != 2'd0 || commit_pending || cfg_valid != 4'd0;

  roi_clock_gate u_emit_gate (
    .clk         (core_clk),
    .enable      (emit_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= '0;
      emit_bank <= 1'b0;
      emit_index <= '0;
      commit_pending <= 1'b0;
      version <= '0;
      cfg_valid <= '0;
    end else begin
      // A packet checked in the cycle that its bank empties keeps the bank
      bank_ready <= (bank_ready & ~bank_clear) | bank_set;
      if (launch_commit) begin
        commit_pending <= 1'b0;
        version <= version + 8'd1;
        cfg_valid <= 4'hF;
      end else if (launch_entry) begin
        cfg_valid <= bank_mask[emit_bank];
        if (bank_done) begin
          emit_bank <= !emit_bank;
          emit_index <= '0;
          commit_pending <= !bank_pedestal[emit_bank];
        end else begin
          emit_index <= emit_index + 3'd1;
        end
      end else begin
        cfg_valid <= '0;
      end
    end
  end

  // Drive the configuration bus
  roi_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (launch_commit || launch_entry),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_op <= OP_REGISTER;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (launch_commit) begin
      cfg_op <= OP_COMMIT;
      cfg_addr <= '0;
      cfg_data <= {56'd0, version + 8'd1};
    end else if (bank_pedestal[emit_bank]) begin
      cfg_op <= OP_PEDESTAL;
      cfg_addr <= entry[emit_bank][0][7:0];
      cfg_data <= {entry[emit_bank][4][15:0], entry[emit_bank][3][15:0], entry[emit_bank][2][15:0], entry[emit_bank][1][15:0]};
    end else begin
      cfg_op <= OP_REGISTER;
      cfg_addr <= {4'd0, emit_entry[19:16]};
      cfg_data <= {48'd0, emit_entry[15:0]};
    end
  end

endmodule
