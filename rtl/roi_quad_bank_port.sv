// Slot memory bank port

module roi_quad_bank_port (
  input  logic         bank_clk,
  input  logic         rst_n,
  input  logic         test_mode,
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
  logic [1:0] capture_clk;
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
  // Each capture register takes its enable through a clock gate, so that
  // nothing but the register itself sits behind the 6.5 ns macro output.
  for (genvar m = 0; m < 2; m++) begin : g_capture
    roi_clock_gate u_gate_capture (
      .clk         (bank_clk),
      .enable      (read_previous[m]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[m])
    );

    logic [63:0] half_word;

    always_ff @(posedge capture_clk[m]) begin
      half_word <= read_data[64*m +: 64];
    end

    assign captured[64*m +: 64] = half_word;
  end

  // Open the bank clock around every access and capture
  assign bank_enable = access_next | (|macro_enable) | (|read_previous);

endmodule
