module granville (
  input  logic       rx_clk,
  input  logic [9:0] rx_sym,
  input  logic [2:0] rx_tag,
  input  logic       rx_valid,
  input  logic       rx_seg_sync,
  input  logic       rx_field_sync,
  output wire        tx_clk,
  output wire  [7:0] tx_data,
  output wire        tx_erasure,
  output wire  [2:0] tx_tag,
  output wire        tx_seg_start,
  output wire        tx_valid,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output wire        jtag_tdo,
  input  logic       jtag_trst_n,
  input  logic       test_mode,
  input  logic       test_scan_en,
  output wire  [7:0] test_so,
  inout  wire        pmon_a,
  inout  wire        pmon_b
);

  logic       core_rx_clk;
  logic [9:0] core_rx_sym;
  logic [2:0] core_rx_tag;
  logic       core_rx_valid;
  logic       core_rx_seg_sync;
  logic       core_rx_field_sync;
  logic       core_tx_clk;
  logic [7:0] core_tx_data;
  logic       core_tx_erasure;
  logic [2:0] core_tx_tag;
  logic       core_tx_seg_start;
  logic       core_tx_valid;
  logic       core_clk;
  logic       core_rst_n;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_jtag_tck;
  logic       core_jtag_tms;
  logic       core_jtag_tdi;
  logic       core_jtag_tdo;
  logic       core_jtag_tdo_enable;
  logic       core_jtag_trst_n;
  logic       core_test_mode;
  logic       core_test_scan_en;
  logic [7:0] core_test_so;
  wire        pmon_a_core;
  wire        pmon_b_core;

  // west: input bus
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
  sg13g2_IOPadIn u_pad_rx_sym_0 (.pad(rx_sym[0]), .p2c(core_rx_sym[0]));
  sg13g2_IOPadIn u_pad_rx_sym_1 (.pad(rx_sym[1]), .p2c(core_rx_sym[1]));
  sg13g2_IOPadIn u_pad_rx_sym_2 (.pad(rx_sym[2]), .p2c(core_rx_sym[2]));
  sg13g2_IOPadIn u_pad_rx_sym_3 (.pad(rx_sym[3]), .p2c(core_rx_sym[3]));
  sg13g2_IOPadIn u_pad_rx_sym_4 (.pad(rx_sym[4]), .p2c(core_rx_sym[4]));
  sg13g2_IOPadIn u_pad_rx_sym_5 (.pad(rx_sym[5]), .p2c(core_rx_sym[5]));
  sg13g2_IOPadIn u_pad_rx_sym_6 (.pad(rx_sym[6]), .p2c(core_rx_sym[6]));
  sg13g2_IOPadIn u_pad_rx_sym_7 (.pad(rx_sym[7]), .p2c(core_rx_sym[7]));
  sg13g2_IOPadIn u_pad_rx_sym_8 (.pad(rx_sym[8]), .p2c(core_rx_sym[8]));
  sg13g2_IOPadIn u_pad_rx_sym_9 (.pad(rx_sym[9]), .p2c(core_rx_sym[9]));
  sg13g2_IOPadIn u_pad_rx_tag_0 (.pad(rx_tag[0]), .p2c(core_rx_tag[0]));
  sg13g2_IOPadIn u_pad_rx_tag_1 (.pad(rx_tag[1]), .p2c(core_rx_tag[1]));
  sg13g2_IOPadIn u_pad_rx_tag_2 (.pad(rx_tag[2]), .p2c(core_rx_tag[2]));
  sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(core_rx_valid));

  // north: frame flags, scan outputs, process monitor
  sg13g2_IOPadIn u_pad_rx_seg_sync (.pad(rx_seg_sync), .p2c(core_rx_seg_sync));
  sg13g2_IOPadIn u_pad_rx_field_sync (.pad(rx_field_sync), .p2c(core_rx_field_sync));
  sg13g2_IOPadOut4mA u_pad_test_so_0 (.pad(test_so[0]), .c2p(core_test_so[0]));
  sg13g2_IOPadOut4mA u_pad_test_so_1 (.pad(test_so[1]), .c2p(core_test_so[1]));
  sg13g2_IOPadOut4mA u_pad_test_so_2 (.pad(test_so[2]), .c2p(core_test_so[2]));
  sg13g2_IOPadOut4mA u_pad_test_so_3 (.pad(test_so[3]), .c2p(core_test_so[3]));
  sg13g2_IOPadOut4mA u_pad_test_so_4 (.pad(test_so[4]), .c2p(core_test_so[4]));
  sg13g2_IOPadOut4mA u_pad_test_so_5 (.pad(test_so[5]), .c2p(core_test_so[5]));
  sg13g2_IOPadOut4mA u_pad_test_so_6 (.pad(test_so[6]), .c2p(core_test_so[6]));
  sg13g2_IOPadOut4mA u_pad_test_so_7 (.pad(test_so[7]), .c2p(core_test_so[7]));
  sg13g2_IOPadAnalog u_pad_pmon_a (.pad(pmon_a), .padres(pmon_a_core));
  sg13g2_IOPadAnalog u_pad_pmon_b (.pad(pmon_b), .padres(pmon_b_core));

  // east: output bus
  sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(core_tx_clk));
  sg13g2_IOPadOut16mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(core_tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(core_tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(core_tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(core_tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(core_tx_data[4]));
  sg13g2_IOPadOut16mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(core_tx_data[5]));
  sg13g2_IOPadOut16mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(core_tx_data[6]));
  sg13g2_IOPadOut16mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(core_tx_data[7]));
  sg13g2_IOPadOut16mA u_pad_tx_erasure (.pad(tx_erasure), .c2p(core_tx_erasure));
  sg13g2_IOPadOut16mA u_pad_tx_tag_0 (.pad(tx_tag[0]), .c2p(core_tx_tag[0]));
  sg13g2_IOPadOut16mA u_pad_tx_tag_1 (.pad(tx_tag[1]), .c2p(core_tx_tag[1]));
  sg13g2_IOPadOut16mA u_pad_tx_tag_2 (.pad(tx_tag[2]), .c2p(core_tx_tag[2]));
  sg13g2_IOPadOut16mA u_pad_tx_seg_start (.pad(tx_seg_start), .c2p(core_tx_seg_start));
  sg13g2_IOPadOut16mA u_pad_tx_valid (.pad(tx_valid), .c2p(core_tx_valid));

  // south: clock, reset, SPI, JTAG, test
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadIn u_pad_jtag_tck (.pad(jtag_tck), .p2c(core_jtag_tck));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(core_jtag_tms));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(core_jtag_tdi));
  sg13g2_IOPadTriOut30mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(core_jtag_tdo), .c2p_en(core_jtag_tdo_enable));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(core_jtag_trst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_test_scan_en (.pad(test_scan_en), .p2c(core_test_scan_en));

  // supply pads, five of each rail, named by side
  // They have no logical pins, so keep stops synthesis from removing them.
  // The power grid script joins their supply pins to the rails.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // process monitor, supplies joined by the power grid script
  process_monitor u_process_monitor (
    .PAD_A (pmon_a_core),
    .PAD_B (pmon_b_core)
  );

  granville_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rx_clk          (core_rx_clk),
    .rx_sym          (core_rx_sym),
    .rx_tag          (core_rx_tag),
    .rx_valid        (core_rx_valid),
    .rx_seg_sync     (core_rx_seg_sync),
    .rx_field_sync   (core_rx_field_sync),
    .tx_clk          (core_tx_clk),
    .tx_data         (core_tx_data),
    .tx_erasure      (core_tx_erasure),
    .tx_tag          (core_tx_tag),
    .tx_seg_start    (core_tx_seg_start),
    .tx_valid        (core_tx_valid),
    .spi_sclk        (core_spi_sclk),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .jtag_tck        (core_jtag_tck),
    .jtag_tms        (core_jtag_tms),
    .jtag_tdi        (core_jtag_tdi),
    .jtag_trst_n     (core_jtag_trst_n),
    .jtag_tdo        (core_jtag_tdo),
    .jtag_tdo_enable (core_jtag_tdo_enable),
    .test_mode       (core_test_mode),
    .test_scan_en    (core_test_scan_en),
    .test_so         (core_test_so)
  );

endmodule
