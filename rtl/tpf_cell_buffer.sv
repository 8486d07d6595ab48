// Cell buffer of two lanes

module tpf_cell_buffer (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data_low,
  input  logic [31:0] write_data_high,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data_low,
  output logic [31:0] read_data_high
);

  logic [63:0] read_word;

  // Store both lanes' words of a slot in one macro word
  tpf_sram_64x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_data_high, write_data_low}),
    .write_mask    ({64{1'b1}})
  );

  assign read_data_low  = read_word[31:0];
  assign read_data_high = read_word[63:32];

endmodule
