// Lane FIFO between the core and link clocks

module roi_lane_fifo (
  input  logic        core_clk,
  input  logic        core_gated_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_gated_clk,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic        write_clear,
  input  logic [64:0] write_data,
  output logic        full,
  input  logic        read_enable,
  input  logic        read_clear,
  output logic        empty,
  output logic [64:0] read_data
);

  localparam int DEPTH = 16;

  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_link;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_core;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_pointer_next;
  logic [64:0] storage [DEPTH];

  // Store each word through its own entry clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_word;

    roi_clock_gate u_entry_gate (
      .clk         (core_gated_clk),
      .enable      (write_enable && write_pointer[3:0] == 4'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    assign storage[i] = entry_word;
  end

  // Advance the write pointer
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Bring the read pointer into the core domain
  roi_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign full = write_gray == {~read_gray_core[4:3], read_gray_core[2:0]};

  // Advance the read pointer
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge link_gated_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Bring the write pointer into the link domain
  roi_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (write_gray),
    .q     (write_gray_link)
  );

  assign empty = read_gray == write_gray_link;

  assign read_data = storage[read_pointer[3:0]];

endmodule
