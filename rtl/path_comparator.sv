module path_comparator
  import granville_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                test_scan_en,
  input  logic                sample,
  input  logic [2:0]          channel,
  input  logic [9:0]          position,
  input  logic [9:0]          sym,
  input  logic [10:0]         comb,
  input  logic                blank,
  input  logic                comb_blank,
  output logic [CHANNELS-1:0] choice
);

  localparam int SUM_BITS = 21;

  // field sync sample
  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [9:0]  sample_position;
  logic [9:0]  sample_sym;
  logic [10:0] sample_comb;
  logic        sample_blank;
  logic        sample_comb_blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_channel <= '0;
      sample_position <= '0;
      sample_sym <= '0;
      sample_comb <= '0;
      sample_blank <= 1'b0;
      sample_comb_blank <= 1'b0;
    end else begin
      sample_valid <= sample & !clear;
      sample_channel <= channel;
      sample_position <= position;
      sample_sym <= sym;
      sample_comb <= comb;
      sample_blank <= blank;
      sample_comb_blank <= comb_blank;
    end
  end

  // references
  logic               pn_now;
  logic               pn_earlier;
  logic signed [10:0] direct_error;
  logic signed [11:0] comb_error;
  logic signed [11:0] comb_reference;
  logic               restart;
  logic               window;
  logic               decide;

  pn511 #(.OFFSET(4)) u_pn_now (
    .position (sample_position),
    .level    (pn_now)
  );

  pn511 #(.OFFSET(16)) u_pn_earlier (
    .position (sample_position),
    .level    (pn_earlier)
  );

  always_comb begin
    if (pn_now == pn_earlier) begin
      comb_reference = 12'sd0;
    end else if (pn_now) begin
      comb_reference = 12'sd160;
    end else begin
      comb_reference = -12'sd160;
    end
  end

  assign direct_error = signed'({sample_sym[9], sample_sym}) - (pn_now ? 11'sd80 : -11'sd80);
  assign comb_error = signed'({sample_comb[10], sample_comb}) - comb_reference;
  assign restart = sample_position == 10'd0;
  assign window = sample_position >= 10'd16 && sample_position <= 10'd514;
  assign decide = sample_position == 10'd515;

  // errors
  logic               error_valid;
  logic [2:0]         error_channel;
  logic               error_restart;
  logic               error_decide;
  logic               use_direct;
  logic               use_comb;
  logic signed [10:0] direct_error_q;
  logic signed [11:0] comb_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_channel <= '0;
      error_restart <= 1'b0;
      error_decide <= 1'b0;
      use_direct <= 1'b0;
      use_comb <= 1'b0;
      direct_error_q <= '0;
      comb_error_q <= '0;
    end else begin
      error_valid <= sample_valid & (restart | window | decide) & !clear;
      error_channel <= sample_channel;
      error_restart <= restart;
      error_decide <= decide;
      use_direct <= window & !sample_blank;
      use_comb <= window & !sample_comb_blank;
      direct_error_q <= direct_error;
      comb_error_q <= comb_error;
    end
  end

  // clamped magnitudes, zero for a skipped term
  logic [10:0] direct_absolute;
  logic [11:0] comb_absolute;
  logic [7:0]  direct_magnitude;
  logic [7:0]  comb_magnitude;

  assign direct_absolute = direct_error_q < 0 ? 11'(-direct_error_q) : direct_error_q;
  assign comb_absolute = comb_error_q < 0 ? 12'(-comb_error_q) : comb_error_q;

  always_comb begin
    if (!use_direct) begin
      direct_magnitude = 8'd0;
    end else if (direct_absolute > 11'd255) begin
      direct_magnitude = 8'd255;
    end else begin
      direct_magnitude = direct_absolute[7:0];
    end
    if (!use_comb) begin
      comb_magnitude = 8'd0;
    end else if (comb_absolute > 12'd255) begin
      comb_magnitude = 8'd255;
    end else begin
      comb_magnitude = comb_absolute[7:0];
    end
  end

  logic       square_valid;
  logic [2:0] square_channel;
  logic       square_restart;
  logic       square_decide;
  logic [7:0] direct_magnitude_q;
  logic [7:0] comb_magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_channel <= '0;
      square_restart <= 1'b0;
      square_decide <= 1'b0;
      direct_magnitude_q <= '0;
      comb_magnitude_q <= '0;
    end else begin
      square_valid <= error_valid & !clear;
      square_channel <= error_channel;
      square_restart <= error_restart;
      square_decide <= error_decide;
      direct_magnitude_q <= direct_magnitude;
      comb_magnitude_q <= comb_magnitude;
    end
  end

  // squares, shared by all channels
  logic [15:0] direct_square;
  logic [15:0] comb_square;

  assign direct_square = direct_magnitude_q * direct_magnitude_q;
  assign comb_square = comb_magnitude_q * comb_magnitude_q;

  logic        term_valid;
  logic [2:0]  term_channel;
  logic        term_restart;
  logic        term_decide;
  logic [11:0] direct_term;
  logic [11:0] comb_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_channel <= '0;
      term_restart <= 1'b0;
      term_decide <= 1'b0;
      direct_term <= '0;
      comb_term <= '0;
    end else begin
      term_valid <= square_valid & !clear;
      term_channel <= square_channel;
      term_restart <= square_restart;
      term_decide <= square_decide;
      direct_term <= direct_square[15:4];
      comb_term <= comb_square[15:4];
    end
  end

  // per-channel sums behind their own clock gates
  logic [SUM_BITS-1:0] direct_sums [CHANNELS];
  logic [SUM_BITS-1:0] comb_sums [CHANNELS];
  logic [SUM_BITS-1:0] direct_sum;
  logic [SUM_BITS-1:0] comb_sum;
  logic [SUM_BITS-1:0] direct_sum_d;
  logic [SUM_BITS-1:0] comb_sum_d;
  logic                choice_d;

  assign direct_sum = direct_sums[term_channel];
  assign comb_sum = comb_sums[term_channel];

  always_comb begin
    if (clear || term_restart) begin
      direct_sum_d = '0;
      comb_sum_d = '0;
    end else begin
      direct_sum_d = direct_sum + SUM_BITS'(direct_term);
      comb_sum_d = comb_sum + SUM_BITS'(comb_term);
    end
    if (clear) begin
      choice_d = 1'b0;
    end else if (term_decide) begin
      choice_d = comb_sum < direct_sum;
    end else begin
      choice_d = choice[term_channel];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_sum
    logic enable;
    logic gated_clk;

    assign enable = (term_valid && term_channel == c) || clear;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_scan_en),
      .gated_clk   (gated_clk)
    );

    logic [SUM_BITS-1:0] direct_stored;
    logic [SUM_BITS-1:0] comb_stored;
    logic                choice_stored;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        direct_stored <= '0;
        comb_stored <= '0;
        choice_stored <= 1'b0;
      end else begin
        direct_stored <= direct_sum_d;
        comb_stored <= comb_sum_d;
        choice_stored <= choice_d;
      end
    end

    assign direct_sums[c] = direct_stored;
    assign comb_sums[c] = comb_stored;
    assign choice[c] = choice_stored;
  end

endmodule
