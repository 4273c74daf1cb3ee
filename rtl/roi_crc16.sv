// CRC-16 over one 16-bit word

module roi_crc16 (
  input  logic [15:0] crc_in,
  input  logic [15:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // Shift the word in, most significant bit first
  function automatic logic [15:0] shift_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] result;
    result = crc;
    for (int i = 15; i >= 0; i--) begin
      result = (result[15] ^ word[i]) ? ((result << 1) ^ POLYNOMIAL) : (result << 1);
    end
    return result;
  endfunction

  // List the inputs that each output bit depends on, one unit input at a time
  function automatic logic [16*32-1:0] find_terms();
    logic [16*32-1:0] terms;
    logic [31:0] unit;
    logic [15:0] response;
    for (int k = 0; k < 32; k++) begin
      unit = 32'd1 << k;
      response = shift_word(unit[31:16], unit[15:0]);
      for (int j = 0; j < 16; j++) begin
        terms[32*j + k] = response[j];
      end
    end
    return terms;
  endfunction

  localparam logic [16*32-1:0] TERMS = find_terms();

  // Take each output bit as one parity, so that it maps to a balanced tree
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc_out[j] = ^({crc_in, data} & TERMS[32*j +: 32]);
    end
  end

endmodule
