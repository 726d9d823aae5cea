module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 40.0;

  // one tester clock on the three clock pads, so the domains shift in phase
  logic       tester_clock = 1'b0;
  logic       rst_n = 1'b0;
  logic [9:0] rx_sym = '0;
  wire  [7:0] test_so;
  wire        pmon_a;
  wire        pmon_b;

  granville dut (
    .rx_clk        (tester_clock),
    .rx_sym        (rx_sym),
    .rx_tag        (3'b000),
    .rx_valid      (1'b0),
    .rx_seg_sync   (1'b0),
    .rx_field_sync (1'b0),
    .tx_clk        (),
    .tx_data       (),
    .tx_erasure    (),
    .tx_tag        (),
    .tx_seg_start  (),
    .tx_valid      (),
    .clk           (tester_clock),
    .rst_n         (rst_n),
    .spi_sclk      (1'b0),
    .spi_cs_n      (1'b1),
    .spi_mosi      (1'b0),
    .spi_miso      (),
    .jtag_tck      (tester_clock),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b1),
    .jtag_tdo      (),
    .jtag_trst_n   (1'b1),
    .test_mode     (1'b1),
    .test_scan_en  (1'b1),
    .test_so       (test_so),
    .pmon_a        (pmon_a),
    .pmon_b        (pmon_b)
  );

  int cycles = 0;
  int seed = 1;

  // Inputs change at 25% of the cycle and outputs are strobed at 75%, inside the tester's
  // windows of the shift mode.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (cycles <= 0) begin
      $display("SHIFT FAIL: +cycles=N is needed");
      $finish;
    end
    #(PERIOD_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tester_clock = 1'b1;
      #(PERIOD_NS / 4);
      rx_sym[7:0] = 8'($urandom);
      #(PERIOD_NS / 4);
      tester_clock = 1'b0;
      #(PERIOD_NS / 4);
      $display("SHIFT %0d %02h %02h", cycle, rx_sym[7:0], test_so);
      #(PERIOD_NS / 4);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
