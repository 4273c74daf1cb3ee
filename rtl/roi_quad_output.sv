// Output stream buffer

module roi_quad_output (
  input  logic        decode_clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_room,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        output_busy
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        head_free;

  // Take out_ready straight into the head register select
  // A registered ready would show a taken word for one more cycle and repeat
  // it, so the pin drives only the load of the output registers beside it.
  assign head_free = ~out_valid | out_ready;

  // Hold two words, the first on the pins
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= spare_valid | word_valid;
      spare_valid <= spare_valid & word_valid;
    end else if (word_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // Load the head register whenever it is free
  // With no word to load, out_valid falls and the head value does not
  // matter, so the late word_valid from the packer stays off this enable.
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (head_free) begin
      out_data <= spare_valid ? spare_data : word_data;
      out_last <= spare_valid ? spare_last : word_last;
    end
  end

  // Copy the packer word into the spare register while it is empty
  // The packer offers a word only while the spare is empty, so the copy needs
  // neither out_ready nor the late word_valid as its enable.
  always_ff @(posedge decode_clk) begin
    if (!spare_valid) begin
      spare_data <= word_data;
      spare_last <= word_last;
    end
  end

  assign word_room = ~spare_valid;
  assign output_busy = out_valid | spare_valid;

endmodule
