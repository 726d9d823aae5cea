module frontend
  import granville_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_scan_en,
  input  rx_word_t    word,
  input  logic        word_valid,
  input  logic [15:0] path_mode,
  input  logic [3:0]  blank_factor,
  input  logic [8:0]  blank_floor,
  input  logic [8:0]  blank_mean,
  output symbol_t     symbol,
  output logic [7:0]  locked,
  output logic [7:0]  comb_path,
  output logic        blanked_event
);

  typedef struct packed {
    logic [9:0] position;
    logic       field_segment;
    logic [3:0] encoder;
    logic       locked;
    logic       lock_pending;
    logic       first_segment;
    logic       path;
  } framing_t;

  // position 0, encoder 8, unlocked, direct path
  localparam framing_t FRAMING_RESET = {10'd0, 1'b0, 4'd8, 1'b0, 1'b0, 1'b0, 1'b0};

  // input register
  rx_word_t current;
  logic     current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_valid <= 1'b0;
    end else begin
      current <= word;
      current_valid <= word_valid & !clear;
    end
  end

  // one clock gate per channel, open for the channel's word and for the soft reset
  logic [CHANNELS-1:0] channel_clk;
  framing_t            framing [CHANNELS];
  framing_t            framing_d;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_state
    logic     enable;
    framing_t stored;

    assign enable = (current_valid && current.tag == c) || clear;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_scan_en),
      .gated_clk   (channel_clk[c])
    );

    always_ff @(posedge channel_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= FRAMING_RESET;
      end else begin
        stored <= framing_d;
      end
    end

    assign framing[c] = stored;
    assign locked[c] = stored.locked;
    assign comb_path[c] = stored.path;
  end

  // framing
  framing_t    previous;
  framing_t    next;
  logic        segment_start;
  logic        field_start;
  logic        data_start;
  logic [1:0]  mode;
  logic [CHANNELS-1:0] choice;

  assign previous = framing[current.tag];
  assign mode = path_mode[2*current.tag +: 2];

  always_comb begin
    next = previous;
    segment_start = current.seg_sync || previous.position == 10'(SEGMENT_LENGTH - 1);
    if (current.seg_sync) begin
      next.position = 10'd0;
      next.field_segment = current.field_sync;
    end else if (segment_start) begin
      next.position = 10'd0;
      next.field_segment = 1'b0;
    end else begin
      next.position = previous.position + 10'd1;
    end
    field_start = segment_start && next.field_segment;
    data_start = segment_start && !next.field_segment;

    // lock at the first field sync, start values in the data segment that follows
    if (field_start) begin
      next.locked = 1'b1;
      next.lock_pending = previous.lock_pending || !previous.locked;
    end
    if (data_start) begin
      next.first_segment = previous.lock_pending;
      next.lock_pending = 1'b0;
    end

    // the index is 8 when the channel locks and advances through data segments only
    if (field_start && !previous.locked) begin
      next.encoder = 4'd8;
    end else if (!next.field_segment) begin
      next.encoder = previous.encoder == 4'(ENCODERS - 1) ? 4'd0 : previous.encoder + 4'd1;
    end

    if (data_start) begin
      case (mode)
        2'd1:    next.path = 1'b0;
        2'd2:    next.path = 1'b1;
        default: next.path = choice[current.tag];
      endcase
    end
  end

  assign framing_d = clear ? FRAMING_RESET : next;

  // blanker and comb delay line
  logic        blank;
  logic [9:0]  delayed_sym;
  logic        delayed_blank;
  logic [10:0] comb;
  logic        comb_blank;

  blanker u_blanker (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .channel_clk  (channel_clk),
    .valid        (current_valid),
    .channel      (current.tag),
    .next_channel (word.tag),
    .sym          (current.sym),
    .factor       (blank_factor),
    .floor_level  (blank_floor),
    .nominal_mean (blank_mean),
    .blank        (blank)
  );

  comb_delay u_comb_delay (
    .rst_n         (rst_n),
    .channel_clk   (channel_clk),
    .channel       (current.tag),
    .keep          (next.position < 10'd4),
    .sym           (current.sym),
    .blank         (blank),
    .delayed_sym   (delayed_sym),
    .delayed_blank (delayed_blank)
  );

  assign comb = {current.sym[9], current.sym} - {delayed_sym[9], delayed_sym};
  assign comb_blank = blank | delayed_blank;

  // path comparator, on every field sync segment whether locked or not
  path_comparator u_path_comparator (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_scan_en (test_scan_en),
    .sample       (current_valid && next.field_segment),
    .channel      (current.tag),
    .position     (next.position),
    .sym          (current.sym),
    .comb         (comb),
    .blank        (blank),
    .comb_blank   (comb_blank),
    .choice       (choice)
  );

  // symbol record
  symbol_t record;

  always_comb begin
    record.valid = current_valid && !clear && previous.locked && !next.field_segment;
    record.data = next.position >= 10'd4;
    record.context_id = 7'(current.tag * ENCODERS) + 7'(previous.encoder);
    record.channel = current.tag;
    record.position = next.position;
    record.first_segment = next.first_segment;
    record.value = next.path ? comb : {current.sym[9], current.sym};
    record.blank = next.path ? comb_blank : blank;
    record.path = next.path;
    record.start = next.first_segment && next.position >= 10'd4 && next.position < 10'd16;
    record.prev_sign = !delayed_sym[9] && delayed_sym != 10'd0;
    record.out_enable = !(next.first_segment && next.position < 10'(FIRST_OUTPUT_POSITION));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      blanked_event <= 1'b0;
    end else begin
      symbol <= record;
      blanked_event <= record.valid && record.data && blank;
    end
  end

endmodule
