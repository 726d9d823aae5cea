module granville_core
  import granville_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rx_clk,
  input  logic [9:0] rx_sym,
  input  logic [2:0] rx_tag,
  input  logic       rx_valid,
  input  logic       rx_seg_sync,
  input  logic       rx_field_sync,
  output logic       tx_clk,
  output logic [7:0] tx_data,
  output logic       tx_erasure,
  output logic [2:0] tx_tag,
  output logic       tx_seg_start,
  output logic       tx_valid,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  input  logic       jtag_trst_n,
  output logic       jtag_tdo,
  output logic       jtag_tdo_enable,
  input  logic       test_mode,
  input  logic       test_scan_en,
  output logic [7:0] test_so
);

  // resets
  logic core_rst_n;
  logic rx_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  // registers
  logic        soft_reset;
  logic [15:0] path_mode;
  logic [3:0]  blank_factor;
  logic [8:0]  blank_floor;
  logic [8:0]  blank_mean;
  logic [7:0]  locked;
  logic [7:0]  comb_path;
  logic [15:0] fifo_drop_words;
  logic        out_drop_event;
  logic        blanked_event;
  logic        spi_miso_core;

  spi_regs u_spi_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso_core),
    .soft_reset      (soft_reset),
    .path_mode       (path_mode),
    .blank_factor    (blank_factor),
    .blank_floor     (blank_floor),
    .blank_mean      (blank_mean),
    .locked          (locked),
    .comb_path       (comb_path),
    .fifo_drop_words (fifo_drop_words),
    .out_drop_event  (out_drop_event),
    .blanked_event   (blanked_event)
  );

  // input bus
  rx_word_t first_word;
  rx_word_t second_word;
  logic     pair_write;
  rx_word_t word;
  logic     word_valid;

  rx_capture u_rx_capture (
    .rx_clk        (rx_clk),
    .rst_n         (rx_rst_n),
    .rx_sym        (rx_sym),
    .rx_tag        (rx_tag),
    .rx_valid      (rx_valid),
    .rx_seg_sync   (rx_seg_sync),
    .rx_field_sync (rx_field_sync),
    .first_word    (first_word),
    .second_word   (second_word),
    .pair_write    (pair_write)
  );

  input_fifo u_input_fifo (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .first_word  (first_word),
    .second_word (second_word),
    .pair_write  (pair_write),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .clear       (soft_reset),
    .word_ready  (1'b1),
    .word        (word),
    .word_valid  (word_valid),
    .drop_words  (fifo_drop_words)
  );

  // decoder
  symbol_t   symbol;
  dibit_t    dibit;
  byte_t     sent_byte;
  byte_t     queue_head;
  logic      queue_take;
  bist_bus_t bist;
  logic [10:0] bist_fail;

  frontend u_frontend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (soft_reset),
    .test_scan_en  (test_scan_en),
    .word          (word),
    .word_valid    (word_valid),
    .path_mode     (path_mode),
    .blank_factor  (blank_factor),
    .blank_floor   (blank_floor),
    .blank_mean    (blank_mean),
    .symbol        (symbol),
    .locked        (locked),
    .comb_path     (comb_path),
    .blanked_event (blanked_event)
  );

  trellis u_trellis (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .clear     (soft_reset),
    .symbol    (symbol),
    .dibit     (dibit),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  byte_assembler u_byte_assembler (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (soft_reset),
    .dibit_in (dibit),
    .out_byte (sent_byte)
  );

  // output bus
  logic       tx_clk_core;
  logic [7:0] tx_data_core;
  logic       tx_erasure_core;
  logic [2:0] tx_tag_core;
  logic       tx_seg_start_core;
  logic       tx_valid_core;

  output_queue u_output_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (soft_reset),
    .in_byte    (sent_byte),
    .take       (queue_take),
    .head       (queue_head),
    .drop_event (out_drop_event)
  );

  tx_interface u_tx_interface (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (soft_reset),
    .head         (queue_head),
    .take         (queue_take),
    .tx_clk       (tx_clk_core),
    .tx_data      (tx_data_core),
    .tx_erasure   (tx_erasure_core),
    .tx_tag       (tx_tag_core),
    .tx_seg_start (tx_seg_start_core),
    .tx_valid     (tx_valid_core)
  );

  // memory bist
  logic        mbist_start;
  logic [15:0] mbist_status;

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start_level   (mbist_start),
    .decoder_held  (soft_reset),
    .bist          (bist),
    .bist_fail     (bist_fail),
    .status        (mbist_status)
  );

  // test access port and boundary register
  logic [21:0] pad_inputs;
  logic [15:0] core_outputs;
  logic [15:0] pad_outputs;

  assign pad_inputs = {spi_mosi, spi_cs_n, spi_sclk, rst_n, clk,
                       rx_field_sync, rx_seg_sync, rx_valid, rx_tag, rx_sym, rx_clk};

  assign core_outputs = {spi_miso_core, tx_valid_core, tx_seg_start_core, tx_tag_core,
                         tx_erasure_core, tx_data_core, tx_clk_core};

  jtag_tap u_jtag_tap (
    .tck              (jtag_tck),
    .trst_n           (jtag_trst_n),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .tdo_enable       (jtag_tdo_enable),
    .pad_inputs       (pad_inputs),
    .core_outputs     (core_outputs),
    .pad_outputs      (pad_outputs),
    .mbist_start      (mbist_start),
    .mbist_status_clk (mbist_status)
  );

  assign tx_clk       = pad_outputs[0];
  assign tx_data      = pad_outputs[8:1];
  assign tx_erasure   = pad_outputs[9];
  assign tx_tag       = pad_outputs[12:10];
  assign tx_seg_start = pad_outputs[13];
  assign tx_valid     = pad_outputs[14];
  assign spi_miso     = pad_outputs[15];

  // scan outputs are connected when the chains are stitched
  assign test_so = 8'h00;

endmodule
