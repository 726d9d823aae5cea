module blanker
  import granville_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [CHANNELS-1:0] channel_clk,
  input  logic                valid,
  input  logic [2:0]          channel,
  input  logic [2:0]          next_channel,
  input  logic [9:0]          sym,
  input  logic [3:0]          factor,
  input  logic [8:0]          floor_level,
  input  logic [8:0]          nominal_mean,
  output logic                blank
);

  // BLANK_MEAN reset value in units of 1/32
  localparam logic [13:0] RESET_MEAN = 14'd2048;

  logic [13:0] mean_store [CHANNELS];
  logic [13:0] mean;
  logic [13:0] mean_next;
  logic [13:0] mean_d;
  logic [13:0] mean_fetched;

  // the next word's mean is fetched a cycle ahead, from this cycle's result when the channel
  // repeats, to keep the channel multiplexer out of the update loop
  assign mean_fetched = valid && next_channel == channel ? mean_next : mean_store[next_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= RESET_MEAN;
    end else if (clear) begin
      mean <= {nominal_mean, 5'b0};
    end else begin
      mean <= mean_fetched;
    end
  end

  // magnitude
  logic [9:0] absolute;
  logic [8:0] magnitude;

  assign absolute = sym[9] ? 10'(-sym) : sym;
  assign magnitude = absolute[9] ? 9'd511 : absolute[8:0];

  // threshold decision without forming the threshold
  // scaled >> 2 is the product term, so the compare is made on scaled
  logic [12:0] scaled;
  logic        below_product;
  logic        above_floor;

  assign scaled = factor * mean[13:5];
  assign below_product = scaled < {2'b00, magnitude, 2'b00};
  assign above_floor = magnitude > floor_level;
  assign blank = above_floor & below_product;

  // next mean
  // mean + floor((magnitude * 32 - mean) / 16) = mean - ceil(mean / 16) + 2 * magnitude
  logic [13:0] sixteenth;
  logic [13:0] with_magnitude;
  logic [13:0] raised;

  // The sum is one bit wider, because the mean now reaches 16383.
  assign sixteenth = 14'((15'(mean) + 15'd15) >> 4);
  assign with_magnitude = mean - sixteenth + {4'b0, magnitude, 1'b0};

  // A blanked symbol raises the mean by one LSB only, saturating, so that a long burst leaves
  // the threshold near its level and a real step of the level is still followed.
  assign raised = &mean ? mean : mean + 14'd1;
  assign mean_next = blank ? raised : with_magnitude;

  assign mean_d = clear ? {nominal_mean, 5'b0} : mean_next;

  // per-channel mean, written only through the channel's gated clock
  for (genvar c = 0; c < CHANNELS; c++) begin : channel_mean
    logic [13:0] stored;

    always_ff @(posedge channel_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= RESET_MEAN;
      end else begin
        stored <= mean_d;
      end
    end

    assign mean_store[c] = stored;
  end

endmodule
