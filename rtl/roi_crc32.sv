// CRC-32 over 64-bit words

module roi_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        data_valid,
  input  logic        data_first,
  input  logic        data_half,
  input  logic [63:0] data,
  output logic        busy,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // Shift the low bytes in, most significant byte first, each byte LSB first
  function automatic logic [31:0] shift_word(input logic [31:0] state, input logic [63:0] word, input int bytes);
    logic [31:0] result;
    result = state;
    for (int b = bytes - 1; b >= 0; b--) begin
      result[7:0] = result[7:0] ^ word[8*b +: 8];
      for (int i = 0; i < 8; i++) begin
        result = result[0] ? ((result >> 1) ^ POLYNOMIAL) : (result >> 1);
      end
    end
    return result;
  endfunction

  // List the inputs that each output bit depends on, one unit input at a time
  function automatic logic [32*96-1:0] find_terms();
    logic [32*96-1:0] terms;
    logic [95:0] unit;
    logic [31:0] response;
    for (int k = 0; k < 96; k++) begin
      unit = 96'd1 << k;
      response = shift_word(unit[95:64], unit[63:0], 8);
      for (int j = 0; j < 32; j++) begin
        terms[96*j + k] = response[j];
      end
    end
    return terms;
  endfunction

  // List the state bits that each output bit depends on after four zero bytes
  function automatic logic [32*32-1:0] find_half_terms();
    logic [32*32-1:0] terms;
    logic [31:0] response;
    for (int k = 0; k < 32; k++) begin
      response = shift_word(32'd1 << k, 64'd0, 4);
      for (int j = 0; j < 32; j++) begin
        terms[32*j + k] = response[j];
      end
    end
    return terms;
  endfunction

  localparam logic [32*96-1:0] TERMS = find_terms();
  localparam logic [32*32-1:0] HALF_TERMS = find_half_terms();
  localparam logic [31:0] INITIAL_SHIFTED = shift_word(INITIAL, 64'd0, 8);

  logic        term_valid;
  logic        term_first;
  logic        term_half;
  logic [31:0] data_term;
  logic [31:0] term;
  logic [31:0] state_term;
  logic [31:0] half_state_term;
  logic [31:0] seed_term;

  // Reduce the word to its share of each output bit, one parity a bit
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_term[j] = ^(data & TERMS[96*j +: 64]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_half <= 1'b0;
      term <= '0;
    end else begin
      term_valid <= data_valid && !clear;
      if (data_valid) begin
        term_first <= data_first;
        term_half <= data_half;
        term <= data_term;
      end
    end
  end

  assign busy = term_valid;

  // Advance the running value by one word, or by its low half, and add the word's share
  // A half word stands in the low 32 bits. From a zero state its four leading
  // zero bytes leave the state at zero, so its data share is that of the half.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_term[j] = ^(crc & TERMS[96*j + 64 +: 32]);
      half_state_term[j] = ^(crc & HALF_TERMS[32*j +: 32]);
    end
  end

  always_comb begin
    if (term_first) begin
      seed_term = INITIAL_SHIFTED;
    end else if (term_half) begin
      seed_term = half_state_term;
    end else begin
      seed_term = state_term;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (term_valid && !clear) begin
      crc <= seed_term ^ term;
    end
  end

endmodule
