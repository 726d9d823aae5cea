module survivor_mem
  import granville_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       first_read_enable,
  input  logic [6:0]                 first_read_address,
  input  logic                       read_enable,
  input  logic [6:0]                 read_address,
  input  logic                       write_enable,
  input  logic [6:0]                 write_address,
  input  logic [15:0]                decisions,
  input  logic [63:0]                select,
  output logic [15:0]                newest,
  output logic [15:0]                oldest,
  input  bist_bus_t                  bist,
  output logic [SURVIVOR_MACROS-1:0] bist_fail
);

  // route bit 8s + k moves old state k into new state s, and a state without a route gets zeros
  function automatic logic [15:0] exchange(logic [63:0] route, logic [15:0] old);
    logic [15:0] updated;
    updated = '0;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 8; k++)
        if (route[8 * s + k])
          updated[2 * s +: 2] = updated[2 * s +: 2] | old[2 * k +: 2];
    return updated;
  endfunction

  logic [31:0]                     macro_data [SURVIVOR_MACROS];
  logic [31:0]                     aligned [SURVIVOR_MACROS];
  logic [31:0]                     write_data [SURVIVOR_MACROS];
  logic [SURVIVOR_MACROS-1:0]      macro_read_enable;
  logic [SURVIVOR_MACROS-1:0][6:0] macro_read_address;

  assign macro_read_enable = {{(SURVIVOR_MACROS - 1){read_enable}}, first_read_enable};
  assign macro_read_address = {{(SURVIVOR_MACROS - 1){read_address}}, first_read_address};

  for (genvar m = 0; m < SURVIVOR_MACROS; m++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable),
      .write_address ({1'b0, write_address}),
      .write_data    (write_data[m]),
      .read_enable   (macro_read_enable[m]),
      .read_address  ({1'b0, macro_read_address[m]}),
      .read_data     (macro_data[m]),
      .test_mode     (test_mode),
      .bist          (bist),
      .bist_fail     (bist_fail[m])
    );
  end

  // macro 0 is read two cycles ahead of the others for the conversion penalty
  logic [31:0] first_pins;
  logic [31:0] first_delayed;

  always_ff @(posedge clk) begin
    first_pins <= macro_data[0];
    first_delayed <= first_pins;
    aligned[0] <= first_delayed;
    for (int m = 1; m < SURVIVOR_MACROS; m++)
      aligned[m] <= macro_data[m];
  end

  assign newest = first_pins[15:0];

  // exchange: macro m takes its own low age and the high age of macro m - 1
  always_comb begin
    write_data[0] = {exchange(select, aligned[0][15:0]), decisions};
    for (int m = 1; m < SURVIVOR_MACROS; m++)
      write_data[m] = {exchange(select, aligned[m][15:0]), exchange(select, aligned[m - 1][31:16])};
  end

  always_ff @(posedge clk)
    oldest <= write_data[SURVIVOR_MACROS - 1][31:16];

endmodule
