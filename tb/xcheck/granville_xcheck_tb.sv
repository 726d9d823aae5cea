`timescale 1ns/1ps

module granville_xcheck_tb;

  reg        clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        rx_clk = 1'b0;
  reg  [9:0] rx_sym = 10'd0;
  reg  [2:0] rx_tag = 3'd0;
  reg        rx_valid = 1'b0;
  reg        rx_seg_sync = 1'b0;
  reg        rx_field_sync = 1'b0;
  wire       tx_clk;
  wire [7:0] tx_data;
  wire       tx_erasure;
  wire [2:0] tx_tag;
  wire       tx_seg_start;
  wire       tx_valid;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       spi_miso;
  reg        jtag_tck = 1'b0;
  reg        jtag_tms = 1'b1;
  reg        jtag_tdi = 1'b1;
  wire       jtag_tdo;
  reg        jtag_trst_n = 1'b1;
  reg        test_mode = 1'b0;
  reg        test_scan_en = 1'b0;
  wire [7:0] test_so;
  wire       pmon_a;
  wire       pmon_b;

  granville dut (
    .rx_clk        (rx_clk),
    .rx_sym        (rx_sym),
    .rx_tag        (rx_tag),
    .rx_valid      (rx_valid),
    .rx_seg_sync   (rx_seg_sync),
    .rx_field_sync (rx_field_sync),
    .tx_clk        (tx_clk),
    .tx_data       (tx_data),
    .tx_erasure    (tx_erasure),
    .tx_tag        (tx_tag),
    .tx_seg_start  (tx_seg_start),
    .tx_valid      (tx_valid),
    .clk           (clk),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_so       (test_so),
    .pmon_a        (pmon_a),
    .pmon_b        (pmon_b)
  );

  always #3.6495 clk = ~clk;

  initial begin
    #3.3;
    forever #10 rx_clk = ~rx_clk;
  end

  // unknown outputs
  integer unknowns = 0;
  reg     checking = 1'b0;
  reg     tdo_enabled = 1'b0;

  task report(input [8*16-1:0] name, input [7:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("XCHECK FAIL at %0.3f ns: %0s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (^tx_clk === 1'bx) report("tx_clk", {7'd0, tx_clk});
      if (^tx_valid === 1'bx) report("tx_valid", {7'd0, tx_valid});
      if (^tx_seg_start === 1'bx) report("tx_seg_start", {7'd0, tx_seg_start});
      if (^tx_erasure === 1'bx) report("tx_erasure", {7'd0, tx_erasure});
      if (^tx_tag === 1'bx) report("tx_tag", {5'd0, tx_tag});
      if (^tx_data === 1'bx) report("tx_data", tx_data);
      if (^spi_miso === 1'bx) report("spi_miso", {7'd0, spi_miso});
      if (^test_so === 1'bx) report("test_so", test_so);
      if (jtag_tdo === 1'bx || (tdo_enabled && jtag_tdo === 1'bz)) report("jtag_tdo", {7'd0, jtag_tdo});
    end
  end

  // TAP, TCK 20 MHz
  task tck(input tms, input tdi, output tdo);
    begin
      jtag_tms = tms;
      jtag_tdi = tdi;
      #22;
      tdo = jtag_tdo;
      if (jtag_tdo === 1'bx || (tdo_enabled && jtag_tdo === 1'bz))
        report("jtag_tdo", {7'd0, jtag_tdo});
      #3;
      jtag_tck = 1'b1;
      #25;
      jtag_tck = 1'b0;
    end
  endtask

  // IDCODE from Test-Logic-Reset, tdo checked as driven in Shift-DR
  task read_idcode(output [31:0] value);
    reg     bit_out;
    integer i;
    begin
      tck(1'b0, 1'b1, bit_out);
      tck(1'b1, 1'b1, bit_out);
      tck(1'b0, 1'b1, bit_out);
      tck(1'b0, 1'b1, bit_out);
      tdo_enabled = 1'b1;
      for (i = 0; i < 32; i = i + 1) begin
        tck(i == 31, 1'b1, bit_out);
        value[i] = bit_out;
      end
      tdo_enabled = 1'b0;
      tck(1'b1, 1'b1, bit_out);
      tck(1'b0, 1'b1, bit_out);
    end
  endtask

  // SPI read, mode 0 at 10 MHz
  task spi_read(input [6:0] address, output [15:0] value);
    reg     [23:0] frame;
    integer i;
    begin
      frame = {1'b1, address, 16'h0000};
      spi_cs_n = 1'b0;
      for (i = 23; i >= 0; i = i - 1) begin
        spi_mosi = frame[i];
        #50;
        if (i < 16)
          value[i] = spi_miso;
        spi_sclk = 1'b1;
        #50;
        spi_sclk = 1'b0;
      end
      #50;
      spi_cs_n = 1'b1;
      #100;
    end
  endtask

  reg [31:0] idcode;
  reg [15:0] id;
  integer    k;

  initial begin
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #50;
    jtag_trst_n = 1'b1;

    // the reset synchronisers release within a few cycles
    repeat (6) @(posedge clk);
    checking = 1'b1;

    read_idcode(idcode);
    spi_read(7'h00, id);

    // a short burst of words for channel 0
    for (k = 0; k < 64; k = k + 1) begin
      @(rx_clk);
      #3;
      rx_valid = 1'b1;
      rx_tag = 3'd0;
      rx_sym = (k * 37) & 10'h3ff;
      rx_seg_sync = (k == 0);
      rx_field_sync = (k == 0);
    end
    @(rx_clk);
    #3;
    rx_valid = 1'b0;
    #2000;

    if (idcode !== 32'h15653001) begin
      $display("XCHECK FAIL: IDCODE read %h", idcode);
      unknowns = unknowns + 1;
    end
    if (id !== 16'h5653) begin
      $display("XCHECK FAIL: SPI ID read %h", id);
      unknowns = unknowns + 1;
    end
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown outputs", unknowns);
    $finish;
  end

endmodule
