// Pedestal memory port

module roi_quad_pedestal (
  input  logic         pedestal_clk,
  input  logic         rst_n,
  input  logic         read_next,
  input  logic [7:0]   read_row,
  input  logic [1:0]   read_entry,
  input  logic         write_pending,
  input  logic [7:0]   write_row,
  input  logic [63:0]  read_data,
  output logic         write_next,
  output logic         pedestal_enable,
  output logic         macro_enable,
  output logic         macro_write,
  output logic [7:0]   macro_address,
  output logic [255:0] pedestals
);

  logic       read_previous;
  logic [1:0] entry_current;
  logic [1:0] entry_previous;

  // Write a held row in any cycle without a read
  assign write_next = write_pending & ~read_next;

  // Drive the macro pins from registers
  always_ff @(posedge pedestal_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_previous <= 1'b0;
    end else begin
      macro_enable <= read_next | write_next;
      macro_write <= write_next;
      read_previous <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge pedestal_clk) begin
    macro_address <= read_next ? read_row : write_row;
    entry_current <= read_entry;
    entry_previous <= entry_current;
  end

  // Capture each row into the entry of its half word
  always_ff @(posedge pedestal_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (read_previous && entry_previous == 2'(e)) begin
        pedestals[64*e +: 64] <= read_data;
      end
    end
  end

  // Open the pedestal clock around every access and capture
  assign pedestal_enable = read_next | write_next | macro_enable | read_previous;

endmodule
