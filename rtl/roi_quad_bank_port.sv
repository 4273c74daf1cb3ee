// Slot memory bank port

module roi_quad_bank_port (
  input  logic         bank_clk,
  input  logic         rst_n,
  input  logic         write_next,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_word,
  input  logic         read_next,
  input  logic         read_half,
  input  logic [8:0]   read_address,
  input  logic [127:0] read_data,
  output logic         bank_enable,
  output logic [1:0]   macro_enable,
  output logic         macro_write,
  output logic [8:0]   macro_address,
  output logic [127:0] macro_data,
  output logic [127:0] captured
);

  logic [1:0] read_previous;
  logic       access_next;

  assign access_next = write_next | read_next;

  // Drive the macro pins from registers
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
      read_previous <= 2'b00;
    end else begin
      macro_enable[0] <= write_next | (read_next & ~read_half);
      macro_enable[1] <= write_next | (read_next & read_half);
      macro_write <= write_next;
      read_previous <= macro_enable & ~{2{macro_write}};
    end
  end

  always_ff @(posedge bank_clk) begin
    macro_address <= write_next ? write_address : read_address;
    macro_data <= write_word;
  end

  // Capture read data beside the macro pins
  always_ff @(posedge bank_clk) begin
    if (read_previous[0]) begin
      captured[63:0] <= read_data[63:0];
    end
    if (read_previous[1]) begin
      captured[127:64] <= read_data[127:64];
    end
  end

  // Open the bank clock around every access and capture
  assign bank_enable = access_next | (|macro_enable) | (|read_previous);

endmodule
