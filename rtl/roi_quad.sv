// Quadrant partition

module roi_quad #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] pix_data,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         wr_valid,
  input  logic [2:0]   wr_slot,
  input  logic [6:0]   wr_index,
  input  logic         rd_valid,
  input  logic [2:0]   rd_slot,
  output logic         rd_done,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last
);

  localparam int LANES = PIXELS_PER_CYCLE;
  localparam int FIFO_DEPTH = (LANES == 4) ? 14 : 7;
  localparam int COUNT_WIDTH = $clog2(LANES + 1);
  localparam int BEAT_WIDTH = 16 * LANES + COUNT_WIDTH + 2;

  logic                  partition_rst_n;
  logic                  phase;
  logic                  in_reset;
  logic                  pixel_clk;
  logic                  ingest_clk;
  logic                  decode_clk;
  logic                  config_clk;
  logic                  bank_a_clk;
  logic                  bank_b_clk;
  logic                  pedestal_clk;
  logic                  ingest_enable;
  logic                  decode_enable;
  logic                  config_enable;
  logic                  bank_a_enable;
  logic                  bank_b_enable;
  logic                  pedestal_enable;
  logic                  decode_idle;
  logic                  decode_drained;
  logic                  write_valid;
  logic                  write_bank;
  logic [8:0]            write_address;
  logic [127:0]          write_word;
  logic                  read_memory;
  logic                  read_bank;
  logic                  read_half;
  logic [8:0]            read_address;
  logic [1:0]            read_entry;
  logic [7:0]            read_row;
  logic [255:0]          samples;
  logic [255:0]          pedestals;
  logic                  pedestal_write;
  logic                  pedestal_macro_enable;
  logic                  pedestal_macro_write;
  logic [7:0]            pedestal_macro_address;
  logic [63:0]           pedestal_read_data;
  logic                  settings_pending;
  logic [47:0]           gain;
  logic [31:0]           offset;
  logic [3:0]            window_enable;
  logic [79:0]           window_bounds;
  logic [7:0]            version;
  logic [63:0]           row_mask;
  logic                  pedestal_pending;
  logic [7:0]            pedestal_row;
  logic [63:0]           pedestal_data;
  logic                  land_valid;
  logic [1:0]            land_entry;
  logic [5:0]            land_half_row;
  logic                  land_blank;
  logic                  land_last;
  logic                  land_flag;
  logic                  reader_busy;
  logic                  reader_reading;
  logic                  emit_allowed;
  logic [3:0]            entry_freed;
  logic                  beat_emitted;
  logic                  feeder_busy;
  logic                  beat_valid;
  logic [LANES-1:0]      beat_lane_valid;
  logic [16*LANES-1:0]   beat_sample;
  logic [16*LANES-1:0]   beat_pedestal;
  logic [5*LANES-1:0]    beat_x;
  logic [5*LANES-1:0]    beat_y;
  logic                  beat_last;
  logic                  beat_flag;
  logic                  result_valid;
  logic [16*LANES-1:0]   result;
  logic [COUNT_WIDTH-1:0] result_count;
  logic                  result_last;
  logic                  result_flag;
  logic                  calibrate_busy;
  logic                  queued_valid;
  logic [BEAT_WIDTH-1:0] queued_beat;
  logic                  queued_pop;
  logic                  word_valid;
  logic [63:0]           word_data;
  logic                  word_last;
  logic                  word_room;
  logic                  packer_busy;
  logic                  output_busy;

  // Stage the reset at the boundary
  roi_reset_stage u_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (partition_rst_n)
  );

  // Count the bank phase
  always_ff @(posedge core_clk or negedge partition_rst_n) begin
    if (!partition_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Run every branch clock during reset
  // Registers behind a closed gate would otherwise keep their start state
  // when the reset arrives without an edge, as in simulation from power-up.
  assign in_reset = ~partition_rst_n;

  // Gate each clock branch
  // The pixel input register opens straight from the pin, so the first word
  // of a burst after a long idle is never lost to a closed gate.
  roi_clock_gate u_gate_pixel (
    .clk         (core_clk),
    .enable      (pix_valid | in_reset),
    .test_enable (test_mode),
    .gated_clk   (pixel_clk)
  );

  roi_clock_gate u_gate_ingest (
    .clk         (core_clk),
    .enable      (ingest_enable | in_reset),
    .test_enable (test_mode),
    .gated_clk   (ingest_clk)
  );

  roi_clock_gate u_gate_decode (
    .clk         (core_clk),
    .enable      (decode_enable | in_reset),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  roi_clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (config_enable | in_reset),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  roi_clock_gate u_gate_bank_a (
    .clk         (core_clk),
    .enable      (bank_a_enable | in_reset),
    .test_enable (test_mode),
    .gated_clk   (bank_a_clk)
  );

  roi_clock_gate u_gate_bank_b (
    .clk         (core_clk),
    .enable      (bank_b_enable | in_reset),
    .test_enable (test_mode),
    .gated_clk   (bank_b_clk)
  );

  roi_clock_gate u_gate_pedestal (
    .clk         (core_clk),
    .enable      (pedestal_enable | in_reset),
    .test_enable (test_mode),
    .gated_clk   (pedestal_clk)
  );

  // Receive pixel words
  roi_quad_ingest u_ingest (
    .core_clk      (core_clk),
    .pixel_clk     (pixel_clk),
    .ingest_clk    (ingest_clk),
    .rst_n         (partition_rst_n),
    .phase         (phase),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_index      (wr_index),
    .ingest_enable (ingest_enable),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_word    (write_word)
  );

  // Store frames in slots
  roi_quad_slot_mem u_slot_mem (
    .bank_a_clk    (bank_a_clk),
    .bank_b_clk    (bank_b_clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_word    (write_word),
    .read_valid    (read_memory),
    .read_bank     (read_bank),
    .read_half     (read_half),
    .read_address  (read_address),
    .bank_a_enable (bank_a_enable),
    .bank_b_enable (bank_b_enable),
    .samples       (samples)
  );

  // Hold the quadrant registers
  roi_quad_config u_config (
    .core_clk         (core_clk),
    .config_clk       (config_clk),
    .rst_n            (partition_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_op           (cfg_op),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .decode_idle      (decode_idle),
    .pedestal_taken   (pedestal_write),
    .config_enable    (config_enable),
    .settings_pending (settings_pending),
    .gain             (gain),
    .offset           (offset),
    .window_enable    (window_enable),
    .window_bounds    (window_bounds),
    .version          (version),
    .row_mask         (row_mask),
    .pedestal_pending (pedestal_pending),
    .pedestal_row     (pedestal_row),
    .pedestal_data    (pedestal_data)
  );

  // Read pedestals in step with the slot
  roi_quad_pedestal u_pedestal (
    .pedestal_clk    (pedestal_clk),
    .rst_n           (partition_rst_n),
    .test_mode       (test_mode),
    .read_busy       (reader_busy),
    .read_next       (read_memory),
    .read_row        (read_row),
    .read_entry      (read_entry),
    .write_pending   (pedestal_pending),
    .write_row       (pedestal_row),
    .read_data       (pedestal_read_data),
    .write_next      (pedestal_write),
    .pedestal_enable (pedestal_enable),
    .macro_enable    (pedestal_macro_enable),
    .macro_write     (pedestal_macro_write),
    .macro_address   (pedestal_macro_address),
    .pedestals       (pedestals)
  );

  roi_sram_256x64 u_ped_mem (
    .clk    (pedestal_clk),
    .enable (pedestal_macro_enable),
    .write  (pedestal_macro_write),
    .addr   (pedestal_macro_address),
    .wdata  (pedestal_data),
    .rdata  (pedestal_read_data)
  );

  // Schedule slot reads in pairs
  roi_quad_reader #(
    .PIXELS_PER_CYCLE (LANES),
    .FIFO_DEPTH       (FIFO_DEPTH)
  ) u_reader (
    .core_clk         (core_clk),
    .decode_clk       (decode_clk),
    .rst_n            (partition_rst_n),
    .phase            (phase),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_done          (rd_done),
    .row_mask         (row_mask),
    .settings_pending (settings_pending),
    .pedestal_pending (pedestal_pending),
    .pedestal_write   (pedestal_write),
    .entry_freed      (entry_freed),
    .beat_emitted     (beat_emitted),
    .beat_popped      (queued_pop),
    .emit_allowed     (emit_allowed),
    .read_memory      (read_memory),
    .read_bank        (read_bank),
    .read_half        (read_half),
    .read_address     (read_address),
    .read_entry       (read_entry),
    .read_row         (read_row),
    .land_valid       (land_valid),
    .land_entry       (land_entry),
    .land_half_row    (land_half_row),
    .land_blank       (land_blank),
    .land_last        (land_last),
    .land_flag        (land_flag),
    .reader_busy      (reader_busy),
    .reader_reading   (reader_reading)
  );

  // Restore raster order and form beats
  roi_quad_feeder #(
    .PIXELS_PER_CYCLE (LANES)
  ) u_feeder (
    .decode_clk      (decode_clk),
    .rst_n           (partition_rst_n),
    .land_valid      (land_valid),
    .land_entry      (land_entry),
    .land_half_row   (land_half_row),
    .land_blank      (land_blank),
    .land_last       (land_last),
    .land_flag       (land_flag),
    .samples         (samples),
    .pedestals       (pedestals),
    .emit_allowed    (emit_allowed),
    .entry_freed     (entry_freed),
    .beat_emitted    (beat_emitted),
    .feeder_busy     (feeder_busy),
    .beat_valid      (beat_valid),
    .beat_lane_valid (beat_lane_valid),
    .beat_sample     (beat_sample),
    .beat_pedestal   (beat_pedestal),
    .beat_x          (beat_x),
    .beat_y          (beat_y),
    .beat_last       (beat_last),
    .beat_flag       (beat_flag)
  );

  // Calibrate and filter
  roi_quad_calibrate #(
    .PIXELS_PER_CYCLE (LANES)
  ) u_calibrate (
    .decode_clk      (decode_clk),
    .rst_n           (partition_rst_n),
    .beat_valid      (beat_valid),
    .beat_lane_valid (beat_lane_valid),
    .beat_sample     (beat_sample),
    .beat_pedestal   (beat_pedestal),
    .beat_x          (beat_x),
    .beat_y          (beat_y),
    .beat_last       (beat_last),
    .beat_flag       (beat_flag),
    .gain            (gain),
    .offset          (offset),
    .window_enable   (window_enable),
    .window_bounds   (window_bounds),
    .result_valid    (result_valid),
    .result          (result),
    .result_count    (result_count),
    .result_last     (result_last),
    .result_flag     (result_flag),
    .calibrate_busy  (calibrate_busy)
  );

  // Queue calibrated beats for the packer
  roi_quad_beat_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_beat_fifo (
    .decode_clk (decode_clk),
    .rst_n      (partition_rst_n),
    .push       (result_valid),
    .push_data  ({result_flag, result_last, result_count, result}),
    .pop        (queued_pop),
    .head_valid (queued_valid),
    .head_data  (queued_beat)
  );

  // Pack groups into words
  roi_quad_packer #(
    .PIXELS_PER_CYCLE (LANES)
  ) u_packer (
    .decode_clk  (decode_clk),
    .rst_n       (partition_rst_n),
    .beat_valid  (queued_valid),
    .beat_result (queued_beat[16*LANES-1:0]),
    .beat_count  (queued_beat[16*LANES +: COUNT_WIDTH]),
    .beat_last   (queued_beat[16*LANES+COUNT_WIDTH]),
    .beat_flag   (queued_beat[16*LANES+COUNT_WIDTH+1]),
    .version     (version),
    .word_room   (word_room),
    .beat_pop    (queued_pop),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .packer_busy (packer_busy)
  );

  // Present words at the output pins
  roi_quad_output u_output (
    .decode_clk  (decode_clk),
    .rst_n       (partition_rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_room   (word_room),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .output_busy (output_busy)
  );

  // Register that decode has drained
  // No stage behind the reader can turn busy while the reader is idle, so the
  // drained state of the last cycle and an idle reader now match the full
  // test. This keeps the busy flags of every stage off the settings enables.
  always_ff @(posedge core_clk or negedge partition_rst_n) begin
    if (!partition_rst_n) begin
      decode_drained <= 1'b1;
    end else begin
      decode_drained <= ~reader_reading & ~feeder_busy & ~calibrate_busy & ~queued_valid & ~packer_busy;
    end
  end

  assign decode_idle = decode_drained & ~reader_reading;

  // Open the decode branch while any stage holds work
  assign decode_enable = reader_busy | feeder_busy | calibrate_busy | queued_valid | packer_busy | output_busy;

  // Tie the scan outputs until chains are stitched
  assign scan_out = 4'b0000;

endmodule
