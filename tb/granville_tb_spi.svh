  // SPI master, mode 0 at 10 MHz
  localparam real SPI_HALF_NS = 50.0;

  // frames run in one process, because Verilator would otherwise copy the frame code into
  // every caller; with cut set the output streams end a few cycles after the last rising
  // edge, where a soft reset takes effect
  bit          spi_busy = 1'b0;
  bit          spi_go = 1'b0;
  bit          spi_request_read;
  logic [23:0] spi_request_frame;
  int          spi_request_bits;
  bit          spi_request_cut;
  logic [15:0] spi_read_data;

  initial begin : spi_server
    forever begin
      wait (spi_go);
      spi_read_data = '0;
      spi_cs_n = 1'b0;
      for (int i = 23; i >= 24 - spi_request_bits; i--) begin
        spi_mosi = spi_request_frame[i];
        #(SPI_HALF_NS);
        if (i < 16 && spi_request_read) begin
          spi_read_data[i] = spi_miso;
        end
        else if (spi_miso != 1'b0) begin
          fail($sformatf("spi_miso is 1 at frame bit %0d", i));
        end
        spi_sclk = 1'b1;
        if (i == 0 && spi_request_cut) begin
          streams_cut($realtime + 12.0 * period_ns);
        end
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(2.0 * SPI_HALF_NS);
      if (spi_miso != 1'b0) begin
        fail("spi_miso is 1 after the frame");
      end
      spi_go = 1'b0;
    end
  end

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                           input int bits, input bit cut, output logic [15:0] read_data);
    while (spi_busy) begin
      @(negedge spi_busy);
    end
    spi_busy = 1'b1;
    spi_request_read = read;
    spi_request_frame = {read, address, data};
    spi_request_bits = bits;
    spi_request_cut = cut;
    spi_go = 1'b1;
    wait (!spi_go);
    read_data = spi_read_data;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, 24, 1'b0, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, 24, 1'b0, data);
  endtask

  task automatic spi_expect(logic [6:0] address, logic [15:0] want, string what);
    logic [15:0] got;
    spi_read(address, got);
    if (got != want) begin
      fail($sformatf("SPI %02h %s: read %04h, expected %04h", address, what, got, want));
    end
  endtask

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_PATH_MODE = 7'h02;
  localparam logic [6:0] REG_BLANK_FACTOR = 7'h03;
  localparam logic [6:0] REG_BLANK_FLOOR = 7'h04;
  localparam logic [6:0] REG_BLANK_MEAN = 7'h05;
  localparam logic [6:0] REG_STATUS = 7'h06;
  localparam logic [6:0] REG_FIFO_DROPS = 7'h07;
  localparam logic [6:0] REG_OUT_DROPS = 7'h08;
  localparam logic [6:0] REG_BLANKED = 7'h09;

  task automatic soft_reset_set();
    logic [15:0] unused;
    spi_frame(1'b0, REG_CONTROL, 16'h0001, 24, 1'b1, unused);
  endtask

  task automatic soft_reset_clear();
    spi_write(REG_CONTROL, 16'h0000);
    streams_restart("soft reset cleared");
  endtask

  // drop counters must read 0 in every run that does not force a drop
  task automatic expect_no_drops();
    logic [15:0] value;
    spi_read(REG_FIFO_DROPS, value);
    $display("FIFO_DROPS %0d", value);
    if (value != 0) begin
      fail($sformatf("FIFO_DROPS %0d", value));
    end
    spi_read(REG_OUT_DROPS, value);
    $display("OUT_DROPS %0d", value);
    if (value != 0) begin
      fail($sformatf("OUT_DROPS %0d", value));
    end
  endtask

  // register reads that the vectors hold to the model, each with the symbols of every channel
  // driven when its frame started
  int          read_count = 0;
  int          read_words [64];
  int          read_values [64];
  int          read_symbols [64][8];

  task automatic read_check(int index, logic [6:0] address, logic [15:0] want);
    logic [15:0] value;
    if (read_count < 64) begin
      read_words[read_count] = index;
      for (int c = 0; c < 8; c++) begin
        read_symbols[read_count][c] = symbols_driven[c];
      end
    end
    spi_read(address, value);
    $display("%s: SPI %02h read %0d at word %0d, model %0d", now_ns(), address, value, index, want);
    if (value != want) begin
      fail($sformatf("SPI %02h read %0d at word %0d, model %0d", address, value, index, want));
    end
    if (read_count < 64) begin
      read_values[read_count] = int'(value);
      read_count++;
    end
  endtask

  // SPI frames that the vectors ask for, started when the bus reaches their word. Address bit 7
  // marks a read held to the data field, and CONTROL sets and clears the soft reset, which
  // restarts the expected streams
  task automatic apply_spi_vectors();
    fork
      for (int i = 1; i <= spi_count; i++) begin
        int          index;
        logic [6:0]  address;
        logic [15:0] data;
        index = int'(spi_words[i][55:24]);
        address = spi_words[i][22:16];
        data = spi_words[i][15:0];
        wait (input_index >= index);
        if (spi_words[i][23]) begin
          read_check(index, address, data);
        end
        else if (address == REG_CONTROL && data[0]) begin
          soft_reset_set();
        end
        else if (address == REG_CONTROL) begin
          soft_reset_clear();
        end
        else begin
          spi_write(address, data);
        end
      end
    join_none
  endtask
