// Reset register stage

module roi_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Take the reset input in test mode, so that shift never resets logic
  assign rst_n_out = test_mode ? rst_n_in : stage;

endmodule
