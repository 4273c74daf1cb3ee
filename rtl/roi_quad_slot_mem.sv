// Slot memory

module roi_quad_slot_mem (
  input  logic         bank_a_clk,
  input  logic         bank_b_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_word,
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic         read_half,
  input  logic [8:0]   read_address,
  output logic         bank_a_enable,
  output logic         bank_b_enable,
  output logic [255:0] samples
);

  logic [1:0]   enable_a;
  logic [1:0]   enable_b;
  logic         write_a;
  logic         write_b;
  logic [8:0]   address_a;
  logic [8:0]   address_b;
  logic [127:0] data_a;
  logic [127:0] data_b;
  logic [255:0] read_data;

  // Bank A holds even words, bank B odd words
  roi_quad_bank_port u_port_a (
    .bank_clk      (bank_a_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_next    (write_valid & ~write_bank),
    .write_address (write_address),
    .write_word    (write_word),
    .read_next     (read_valid & ~read_bank),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_data     (read_data[127:0]),
    .bank_enable   (bank_a_enable),
    .macro_enable  (enable_a),
    .macro_write   (write_a),
    .macro_address (address_a),
    .macro_data    (data_a),
    .captured      (samples[127:0])
  );

  roi_quad_bank_port u_port_b (
    .bank_clk      (bank_b_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_next    (write_valid & write_bank),
    .write_address (write_address),
    .write_word    (write_word),
    .read_next     (read_valid & read_bank),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_data     (read_data[255:128]),
    .bank_enable   (bank_b_enable),
    .macro_enable  (enable_b),
    .macro_write   (write_b),
    .macro_address (address_b),
    .macro_data    (data_b),
    .captured      (samples[255:128])
  );

  // Place samples 0 to 3 in the even macro and 4 to 7 in the odd one
  roi_sram_512x64 u_bank [3:0] (
    .clk    ({bank_b_clk, bank_b_clk, bank_a_clk, bank_a_clk}),
    .enable ({enable_b, enable_a}),
    .write  ({write_b, write_b, write_a, write_a}),
    .addr   ({address_b, address_b, address_a, address_a}),
    .wdata  ({data_b, data_a}),
    .rdata  (read_data)
  );

endmodule
