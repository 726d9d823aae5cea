module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        soft_reset,
  output logic [15:0] path_mode,
  output logic [3:0]  blank_factor,
  output logic [8:0]  blank_floor,
  output logic [8:0]  blank_mean,
  input  logic [7:0]  locked,
  input  logic [7:0]  comb_path,
  input  logic [15:0] fifo_drop_words,
  input  logic        out_drop_event,
  input  logic        blanked_event
);

  localparam logic [6:0] ID_ADDRESS = 7'h00;
  localparam logic [6:0] CONTROL_ADDRESS = 7'h01;
  localparam logic [6:0] PATH_MODE_ADDRESS = 7'h02;
  localparam logic [6:0] BLANK_FACTOR_ADDRESS = 7'h03;
  localparam logic [6:0] BLANK_FLOOR_ADDRESS = 7'h04;
  localparam logic [6:0] BLANK_MEAN_ADDRESS = 7'h05;
  localparam logic [6:0] STATUS_ADDRESS = 7'h06;
  localparam logic [6:0] FIFO_DROPS_ADDRESS = 7'h07;
  localparam logic [6:0] OUT_DROPS_ADDRESS = 7'h08;
  localparam logic [6:0] BLANKED_ADDRESS = 7'h09;
  localparam logic [15:0] CHIP_ID = 16'h5653;

  // synchronisers and edges
  logic sclk;
  logic select_n;
  logic mosi;
  logic sclk_previous;
  logic sclk_rise;
  logic sclk_fall;

  sync_2ff u_sclk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (select_n)
  );

  sync_2ff u_mosi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk;
    end
  end

  assign sclk_rise = sclk && !sclk_previous;
  assign sclk_fall = !sclk && sclk_previous;

  // frame
  // select_n shows its reset value for two cycles, so a frame is armed only by a high
  // select_n seen after that; one already running at reset is ignored until it ends
  logic [1:0]  settle;
  logic        armed;
  logic        active;
  logic [4:0]  bit_count;
  logic [22:0] shift_in;
  logic [23:0] frame;
  logic        reading;
  logic [15:0] shift_out;
  logic        address_bit;
  logic        last_bit;
  logic [15:0] read_value;
  logic        write_strobe;
  logic [6:0]  write_address;
  logic [15:0] fifo_drops;
  logic [15:0] out_drops;
  logic [15:0] blanked_count;

  assign active = !select_n && armed;
  assign frame = {shift_in, mosi};
  assign address_bit = active && sclk_rise && bit_count == 5'd7;
  assign last_bit = active && sclk_rise && bit_count == 5'd23;
  assign write_strobe = last_bit && !frame[23];
  assign write_address = frame[22:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      armed <= 1'b0;
      bit_count <= '0;
      shift_in <= '0;
      reading <= 1'b0;
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (select_n) begin
        armed <= settle[1];
        bit_count <= '0;
        reading <= 1'b0;
        spi_miso <= 1'b0;
      end else if (active) begin
        if (sclk_rise && bit_count != 5'd24) begin
          bit_count <= bit_count + 5'd1;
          shift_in <= frame[22:0];
        end
        if (address_bit) begin
          reading <= shift_in[6];
          shift_out <= read_value;
        end
        if (sclk_fall) begin
          if (reading && bit_count >= 5'd8 && bit_count != 5'd24) begin
            spi_miso <= shift_out[15];
            shift_out <= {shift_out[14:0], 1'b0};
          end else begin
            spi_miso <= 1'b0;
          end
        end
      end
    end
  end

  // read, sampled with the last address bit
  logic [6:0] read_address;

  assign read_address = frame[6:0];

  always_comb begin
    case (read_address)
      ID_ADDRESS:           read_value = CHIP_ID;
      CONTROL_ADDRESS:      read_value = {15'b0, soft_reset};
      PATH_MODE_ADDRESS:    read_value = path_mode;
      BLANK_FACTOR_ADDRESS: read_value = {12'b0, blank_factor};
      BLANK_FLOOR_ADDRESS:  read_value = {7'b0, blank_floor};
      BLANK_MEAN_ADDRESS:   read_value = {7'b0, blank_mean};
      STATUS_ADDRESS:       read_value = {comb_path, locked};
      FIFO_DROPS_ADDRESS:   read_value = fifo_drops;
      OUT_DROPS_ADDRESS:    read_value = out_drops;
      BLANKED_ADDRESS:      read_value = blanked_count;
      default:              read_value = 16'h0000;
    endcase
  end

  // control registers
  logic [15:0] write_data;

  assign write_data = frame[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      path_mode <= 16'h0000;
      blank_factor <= 4'hc;
      blank_floor <= 9'h0a0;
      blank_mean <= 9'h040;
    end else if (write_strobe) begin
      case (write_address)
        CONTROL_ADDRESS:      soft_reset <= write_data[0];
        PATH_MODE_ADDRESS:    path_mode <= write_data;
        BLANK_FACTOR_ADDRESS: blank_factor <= write_data[3:0];
        BLANK_FLOOR_ADDRESS:  blank_floor <= write_data[8:0];
        BLANK_MEAN_ADDRESS:   blank_mean <= write_data[8:0];
        default:              ;
      endcase
    end
  end

  // counters, saturating and cleared by a write
  logic [16:0] fifo_drops_sum;

  assign fifo_drops_sum = {1'b0, fifo_drops} + {1'b0, fifo_drop_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_drops <= '0;
      out_drops <= '0;
      blanked_count <= '0;
    end else begin
      if (write_strobe && write_address == FIFO_DROPS_ADDRESS) begin
        fifo_drops <= fifo_drop_words;
      end else if (fifo_drops_sum[16]) begin
        fifo_drops <= 16'hffff;
      end else begin
        fifo_drops <= fifo_drops_sum[15:0];
      end

      if (write_strobe && write_address == OUT_DROPS_ADDRESS) begin
        out_drops <= {15'b0, out_drop_event};
      end else if (out_drop_event && out_drops != 16'hffff) begin
        out_drops <= out_drops + 16'd1;
      end

      if (write_strobe && write_address == BLANKED_ADDRESS) begin
        blanked_count <= {15'b0, blanked_event};
      end else if (blanked_event && blanked_count != 16'hffff) begin
        blanked_count <= blanked_count + 16'd1;
      end
    end
  end

endmodule
