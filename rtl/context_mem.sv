module context_mem
  import granville_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [95:0] read_data,
  input  logic        low_write_enable,
  input  logic [6:0]  low_write_address,
  input  logic [63:0] low_write_data,
  input  logic        high_write_enable,
  input  logic [6:0]  high_write_address,
  input  logic [31:0] high_write_data,
  input  bist_bus_t   bist,
  output logic [2:0]  bist_fail
);

  // macros 0 and 1 are written with the path metrics, macro 2 two cycles later with the
  // precoder state, which waits for the turn's output
  logic [2:0]       write_enable;
  logic [2:0][6:0]  write_address;
  logic [2:0][31:0] write_data;
  logic [2:0][31:0] macro_data;

  assign write_enable = {high_write_enable, low_write_enable, low_write_enable};
  assign write_address = {high_write_address, low_write_address, low_write_address};
  assign write_data = {high_write_data, low_write_data};

  for (genvar k = 0; k < 3; k++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable[k]),
      .write_address ({1'b0, write_address[k]}),
      .write_data    (write_data[k]),
      .read_enable   (read_enable),
      .read_address  ({1'b0, read_address}),
      .read_data     (macro_data[k]),
      .test_mode     (test_mode),
      .bist          (bist),
      .bist_fail     (bist_fail[k])
    );
  end

  // read data straight into flops at the macro pins
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
