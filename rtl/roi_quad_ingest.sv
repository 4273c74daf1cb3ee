// Pixel ingest

module roi_quad_ingest (
  input  logic         core_clk,
  input  logic         pixel_clk,
  input  logic         ingest_clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic [127:0] pix_data,
  input  logic         pix_valid,
  input  logic         wr_valid,
  input  logic [2:0]   wr_slot,
  input  logic [6:0]   wr_index,
  output logic         ingest_enable,
  output logic         write_valid,
  output logic         write_bank,
  output logic [8:0]   write_address,
  output logic [127:0] write_word
);

  logic [127:0] input_word;
  logic [127:0] word_stage2;
  logic [127:0] word_stage3;
  logic [127:0] word_stage4;
  logic         valid_stage1;
  logic         valid_stage2;
  logic         valid_stage3;
  logic         command_valid;
  logic [2:0]   command_slot;
  logic [6:0]   command_index;
  logic         late_valid;
  logic [2:0]   late_slot;
  logic [6:0]   late_index;
  logic         frame_delayed;
  logic         frame_start;
  logic         use_late;
  logic         late_pending;
  logic [2:0]   write_slot;
  logic [6:0]   write_index;

  // Capture the pixel word at the north edge
  always_ff @(posedge pixel_clk) begin
    input_word <= pix_data;
  end

  // Register the write command at its pins
  always_ff @(posedge core_clk) begin
    command_slot <= wr_slot;
    command_index <= wr_index;
  end

  // Track word and command validity
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
      command_valid <= 1'b0;
      late_valid <= 1'b0;
      late_pending <= 1'b0;
      frame_delayed <= 1'b0;
    end else begin
      valid_stage1 <= pix_valid;
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
      command_valid <= wr_valid;
      late_valid <= command_valid;
      late_pending <= use_late;
      if (frame_start) begin
        frame_delayed <= ~phase;
      end
    end
  end

  // Delay the word to meet its write command
  always_ff @(posedge ingest_clk) begin
    word_stage2 <= input_word;
    word_stage3 <= word_stage2;
    word_stage4 <= word_stage3;
    late_slot <= command_slot;
    late_index <= command_index;
  end

  assign ingest_enable = valid_stage1 | valid_stage2 | valid_stage3 | command_valid;

  // Align word 0 with an even phase
  // Bank A takes even words on even phase, so a frame whose word 0 would be
  // written on an odd phase runs one cycle late from its first word to its last.
  assign frame_start = command_valid & (command_index == 7'd0);
  assign use_late = frame_start ? ~phase : frame_delayed;

  // Select the word to write next cycle
  // A command that went straight to memory last cycle must not be written
  // again from the late stage. That happens when a frame that starts on the
  // wrong phase breaks the frame before it, and the repeated bank A write
  // would land in a cycle in which bank A is read.
  assign write_valid = use_late ? late_valid & late_pending : command_valid;
  assign write_slot = use_late ? late_slot : command_slot;
  assign write_index = use_late ? late_index : command_index;
  assign write_word = use_late ? word_stage4 : word_stage3;
  assign write_bank = write_index[0];
  assign write_address = {write_slot, write_index[6:1]};

endmodule
