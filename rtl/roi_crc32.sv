// CRC-32 over one 64-bit word

module roi_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Shift the eight bytes in, most significant byte first, each byte LSB first
  function automatic logic [31:0] shift_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] result;
    result = crc;
    for (int b = 7; b >= 0; b--) begin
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
      response = shift_word(unit[95:64], unit[63:0]);
      for (int j = 0; j < 32; j++) begin
        terms[96*j + k] = response[j];
      end
    end
    return terms;
  endfunction

  localparam logic [32*96-1:0] TERMS = find_terms();

  // Take each output bit as one parity, so that it maps to a balanced tree
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_out[j] = ^({crc_in, data} & TERMS[96*j +: 96]);
    end
  end

endmodule
