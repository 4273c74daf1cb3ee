// Pedestal memory port

module roi_quad_pedestal (
  input  logic         pedestal_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         read_busy,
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

  logic [1:0] entry_current;
  logic [3:0] capture_entry;
  logic [3:0] capture_clk;

  // Write a held row in any cycle without a read
  assign write_next = write_pending & ~read_next;

  // Drive the macro pins from registers
  always_ff @(posedge pedestal_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      capture_entry <= '0;
    end else begin
      macro_enable <= read_next | write_next;
      macro_write <= write_next;
      for (int e = 0; e < 4; e++) begin
        capture_entry[e] <= macro_enable & ~macro_write & (entry_current == 2'(e));
      end
    end
  end

  always_ff @(posedge pedestal_clk) begin
    macro_address <= read_next ? read_row : write_row;
    entry_current <= read_entry;
  end

  // Capture each row into the entry of its half word
  // The entry select sits in the clock gates, so that nothing but the capture
  // registers load the macro output.
  for (genvar e = 0; e < 4; e++) begin : g_capture
    roi_clock_gate u_gate_capture (
      .clk         (pedestal_clk),
      .enable      (capture_entry[e]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[e])
    );

    logic [63:0] row;

    always_ff @(posedge capture_clk[e]) begin
      row <= read_data;
    end

    assign pedestals[64*e +: 64] = row;
  end

  // Open the pedestal clock around every access and capture
  // The gate sits ahead of the early memory clock, so its enable comes from registers alone. The reader's busy flag
  // covers every cycle with a read, and the held row covers every write.
  assign pedestal_enable = read_busy | write_pending | macro_enable | (|capture_entry);

endmodule
