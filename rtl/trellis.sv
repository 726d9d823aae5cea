module trellis
  import granville_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  symbol_t     symbol,
  output dibit_t      dibit,
  input  bist_bus_t   bist,
  output logic [10:0] bist_fail
);

  localparam int DEPTH = SURVIVOR_DEPTH;

  typedef logic [8:0] metric_t;

  // context word, most significant field first, exactly 96 bits at a depth of 16
  typedef struct packed {
    logic                  saved;
    logic                  q;
    logic [COUNT_BITS-1:0] count;
    logic                  path;
    logic [DEPTH:0]        history;
    metric_t [7:0]         metric;
  } context_word_t;

  localparam int WORD_BITS = 72 + DEPTH + 1 + 1 + COUNT_BITS + 2;

  typedef struct packed {
    logic       valid;
    logic       data;
    logic [6:0] context_id;
    logic [2:0] channel;
    logic [9:0] position;
    logic       first_segment;
    logic       out_enable;
  } slot_t;

  typedef struct packed {
    slot_t slot;
    logic  blank;
    logic  path;
    logic  start;
    logic  prev_sign;
  } turn_t;

  // u < w on the modular metric circle
  function automatic logic less(metric_t u, metric_t w);
    metric_t difference;
    difference = u - w;
    return difference[8];
  endfunction

  // comb state (a, b, z) is 4a + 2b + z, direct state (a, b) is 2a + b
  function automatic logic [2:0] comb_predecessor(logic [2:0] state, logic choice);
    return {state[1] ^ state[0], state[2], choice};
  endfunction

  // label index c + 3 of the coded difference c
  function automatic logic [2:0] comb_label(logic [2:0] state, logic choice);
    logic z1;
    logic z0;
    logic z1_previous;
    logic z0_previous;
    z1 = state[0];
    z0 = state[2];
    z1_previous = choice;
    z0_previous = state[1] ^ state[0];
    return 3'(2 * (int'(z1) - int'(z1_previous)) + int'(z0) - int'(z0_previous) + 3);
  endfunction

  function automatic logic [1:0] direct_predecessor(logic [1:0] state, logic choice);
    return {state[0] ^ choice, state[1]};
  endfunction

  function automatic logic [1:0] direct_label(logic [1:0] state, logic choice);
    return {choice, state[1]};
  endfunction

  // T1: symbol in, context and first survivor reads
  turn_t              stage1;
  logic signed [10:0] value1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage1 <= '0;
    else begin
      stage1.slot.valid <= symbol.valid & ~clear;
      stage1.slot.data <= symbol.data;
      stage1.slot.context_id <= symbol.context_id;
      stage1.slot.channel <= symbol.channel;
      stage1.slot.position <= symbol.position;
      stage1.slot.first_segment <= symbol.first_segment;
      stage1.slot.out_enable <= symbol.out_enable;
      stage1.blank <= symbol.blank;
      stage1.path <= symbol.path;
      stage1.start <= symbol.start;
      stage1.prev_sign <= symbol.prev_sign;
    end

  always_ff @(posedge clk)
    value1 <= symbol.value;

  logic access1;

  assign access1 = stage1.slot.valid & stage1.slot.data;

  logic [6:0][4:0] branch_metric;
  logic [6:0]      branch_decision;

  branch_metrics u_branch_metrics (
    .clk      (clk),
    .value    (value1),
    .path     (stage1.path),
    .blank    (stage1.blank),
    .metric   (branch_metric),
    .decision (branch_decision)
  );

  // T2: read data registered at the macro pins
  turn_t stage2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage2 <= '0;
    else begin
      stage2 <= stage1;
      stage2.slot.valid <= stage1.slot.valid & ~clear;
    end

  // T3: start values, path conversion, add; survivor reads
  turn_t stage3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage3 <= '0;
    else begin
      stage3 <= stage2;
      stage3.slot.valid <= stage2.slot.valid & ~clear;
    end

  logic [95:0]   context_data;
  logic [15:0]   newest;
  context_word_t stored;
  context_word_t started;

  assign stored = context_word_t'(context_data[WORD_BITS-1:0]);

  always_comb begin
    started = stored;
    if (stage3.start) begin
      started = '0;
      started.path = stage3.path;
      started.count = COUNT_BITS'(DEPTH - 1);
      started.q = stage3.prev_sign;
    end
  end

  logic to_comb;
  logic to_direct;

  assign to_comb = stage3.path & ~started.path;
  assign to_direct = ~stage3.path & started.path;

  // comb to direct keeps the better of each pair, direct to comb splits each state
  metric_t [7:0] stored_metric;
  logic [3:0]    odd_kept;
  metric_t [3:0] direct_metric;
  metric_t [7:0] comb_metric;

  assign stored_metric = stored.metric;

  always_comb
    for (int i = 0; i < 4; i++) begin
      odd_kept[i] = less(stored_metric[2 * i + 1], stored_metric[2 * i]);
      if (to_direct)
        direct_metric[i] = odd_kept[i] ? stored_metric[2 * i + 1] : stored_metric[2 * i];
      else
        direct_metric[i] = stored_metric[i];
    end

  always_comb
    for (int j = 0; j < 8; j++) begin
      if (to_comb && (j % 2 != int'(newest[2 * (j / 2)])))
        comb_metric[j] = stored_metric[j / 2] + 9'd64;
      else if (to_comb)
        comb_metric[j] = stored_metric[j / 2];
      else
        comb_metric[j] = stored_metric[j];
    end

  // candidate n of a state comes from the predecessor with z1p = n (comb) or X1 = n (direct).
  // the start values replace the metrics only in front of the adders, which keeps the start
  // flag's fan-out off the conversion compare
  // entry 2s + n is candidate n of state s
  metric_t [15:0] source_metric;
  metric_t [15:0] candidate;

  always_comb
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 2; n++) begin
        if (stage3.start)
          source_metric[2 * s + n] = '0;
        else if (stage3.path || s > 3)
          source_metric[2 * s + n] = comb_metric[comb_predecessor(3'(s), 1'(n))];
        else
          source_metric[2 * s + n] = direct_metric[direct_predecessor(2'(s), 1'(n))];
        if (stage3.path || s > 3)
          candidate[2 * s + n] = source_metric[2 * s + n] + 9'(branch_metric[comb_label(3'(s), 1'(n))]);
        else
          candidate[2 * s + n] = source_metric[2 * s + n] + 9'(branch_metric[3'(direct_label(2'(s), 1'(n)))]);
      end

  logic [COUNT_BITS-1:0] count3;

  always_comb
    if (to_comb || to_direct)
      count3 = '0;
    else if (started.count < COUNT_BITS'(DEPTH - 1))
      count3 = started.count + 1'b1;
    else
      count3 = COUNT_BITS'(DEPTH - 1);

  // T4: compare and select
  turn_t                 stage4;
  metric_t [15:0]        candidate4;
  logic [6:0]            branch_decision4;
  logic [3:0]            odd_kept4;
  logic                  to_comb4;
  logic                  to_direct4;
  logic [DEPTH:0]        history4;
  logic [COUNT_BITS-1:0] count4;
  logic                  q4;
  logic                  saved4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage4 <= '0;
    else begin
      stage4 <= stage3;
      stage4.slot.valid <= stage3.slot.valid & ~clear;
    end

  always_ff @(posedge clk) begin
    candidate4 <= candidate;
    branch_decision4 <= branch_decision;
    odd_kept4 <= odd_kept;
    to_comb4 <= to_comb;
    to_direct4 <= to_direct;
    history4 <= {started.history[DEPTH-1:0], stage3.blank};
    count4 <= count3;
    q4 <= started.q;
    saved4 <= to_direct ? stage3.prev_sign : started.saved;
  end

  logic [7:0]      choice;
  metric_t [7:0]   new_metric;
  logic [7:0][1:0] decision_dibit;
  logic [7:0][2:0] source;
  logic [7:0]      source_kept;
  logic [63:0]     select;
  logic [2:0]      comb_from;
  logic [1:0]      direct_from;
  logic            upper;

  always_comb
    for (int s = 0; s < 8; s++) begin
      choice[s] = less(candidate4[2 * s + 1], candidate4[2 * s]);
      new_metric[s] = choice[s] ? candidate4[2 * s + 1] : candidate4[2 * s];
    end

  // decision dibit, and the old state whose survivor each new state takes (select bit 8s + k)
  always_comb
    for (int s = 0; s < 8; s++) begin
      comb_from = comb_predecessor(3'(s), choice[s]);
      direct_from = direct_predecessor(2'(s), choice[s]);
      decision_dibit[s] = 2'b00;
      source[s] = 3'd0;
      source_kept[s] = 1'b0;
      if (stage4.path) begin
        upper = choice[s] ? branch_decision4[comb_label(3'(s), 1'b1)] : branch_decision4[comb_label(3'(s), 1'b0)];
        decision_dibit[s] = {upper, 1'(s % 2)};
        source[s] = to_comb4 ? {1'b0, comb_from[2:1]} : comb_from;
        source_kept[s] = ~stage4.start;
      end else if (s < 4) begin
        upper = choice[s] ? branch_decision4[3'(direct_label(2'(s), 1'b1))]
                          : branch_decision4[3'(direct_label(2'(s), 1'b0))];
        decision_dibit[s] = {upper, choice[s]};
        source[s] = to_direct4 ? {direct_from, odd_kept4[direct_from]} : {1'b0, direct_from};
        source_kept[s] = ~stage4.start;
      end
      for (int k = 0; k < 8; k++)
        select[8 * s + k] = source_kept[s] && source[s] == 3'(k);
    end

  // T5: write metrics and survivors, first two levels of the best-state search
  turn_t                 stage5;
  metric_t [7:0]         metric5;
  logic [7:0][1:0]       decision5;
  logic [63:0]           select5;
  logic [DEPTH:0]        history5;
  logic [COUNT_BITS-1:0] count5;
  logic                  q5;
  logic                  saved5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage5 <= '0;
    else begin
      stage5 <= stage4;
      stage5.slot.valid <= stage4.slot.valid & ~clear;
    end

  always_ff @(posedge clk) begin
    metric5 <= new_metric;
    decision5 <= decision_dibit;
    select5 <= select;
    history5 <= history4;
    count5 <= count4;
    q5 <= q4;
    saved5 <= saved4;
  end

  logic [71:0] metric5_bits;
  logic        access5;

  assign metric5_bits = metric5;
  assign access5 = stage5.slot.valid & stage5.slot.data;

  // pairs (0,1) (2,3) (4,5) (6,7), then pairs of winners, a tie keeping the lower state
  logic [3:0]          pair_upper;
  metric_t [3:0]       pair_metric;
  logic [1:0][1:0]     half_state;
  metric_t [1:0]       half_metric;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_upper[p] = less(metric5[2 * p + 1], metric5[2 * p]);
      pair_metric[p] = pair_upper[p] ? metric5[2 * p + 1] : metric5[2 * p];
    end
    for (int h = 0; h < 2; h++)
      if (less(pair_metric[2 * h + 1], pair_metric[2 * h])) begin
        half_state[h] = {1'b1, pair_upper[2 * h + 1]};
        half_metric[h] = pair_metric[2 * h + 1];
      end else begin
        half_state[h] = {1'b0, pair_upper[2 * h]};
        half_metric[h] = pair_metric[2 * h];
      end
  end

  // T6: best state, output dibit, postcoder
  turn_t                 stage6;
  logic [1:0][1:0]       half_state6;
  metric_t [1:0]         half_metric6;
  logic [7:0]            metric_top6;
  logic [DEPTH:0]        history6;
  logic [COUNT_BITS-1:0] count6;
  logic                  q6;
  logic                  saved6;
  logic [15:0]           oldest;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage6 <= '0;
    else begin
      stage6 <= stage5;
      stage6.slot.valid <= stage5.slot.valid & ~clear;
    end

  always_ff @(posedge clk) begin
    half_state6 <= half_state;
    half_metric6 <= half_metric;
    metric_top6 <= metric5_bits[71:64];
    history6 <= history5;
    count6 <= count5;
    q6 <= q5;
    saved6 <= saved5;
  end

  logic [2:0] best;
  logic [1:0] oldest_dibit;
  logic       direct_decided;
  logic       handover;
  logic       emit;
  logic       q_next;

  assign best = stage6.path && less(half_metric6[1], half_metric6[0]) ? {1'b1, half_state6[1]}
                                                                     : {1'b0, half_state6[0]};
  assign oldest_dibit = oldest[2 * best +: 2];

  // the output was decided under the old path until count reaches DEPTH - 1
  assign direct_decided = count6 == COUNT_BITS'(DEPTH - 1) ? ~stage6.path : stage6.path;
  assign handover = ~stage6.path && count6 == COUNT_BITS'(DEPTH - 2);
  assign emit = stage6.slot.data & stage6.slot.out_enable;

  always_comb
    if (!emit)
      q_next = q6;
    else if (handover)
      q_next = saved6;
    else if (direct_decided)
      q_next = oldest_dibit[1];
    else
      q_next = q6 ^ oldest_dibit[1];

  context_word_t written;
  logic [95:0]   written_bits;

  always_comb begin
    written = '0;
    written.metric = {metric_top6, 64'd0};
    written.history = history6;
    written.path = stage6.path;
    written.count = count6;
    written.q = q_next;
    written.saved = saved6;
  end

  assign written_bits = 96'(written);

  // T7: dibit out, precoder state written back
  dibit_t      dibit_next;
  logic [31:0] high_word;

  always_comb begin
    dibit_next.valid = stage6.slot.valid & ~clear;
    dibit_next.data = stage6.slot.data;
    dibit_next.context_id = stage6.slot.context_id;
    dibit_next.channel = stage6.slot.channel;
    dibit_next.position = stage6.slot.position;
    dibit_next.first_segment = stage6.slot.first_segment;
    dibit_next.out_valid = emit;
    dibit_next.dibit = emit ? {oldest_dibit[1] ^ (direct_decided & q6), oldest_dibit[0]} : 2'b00;
    dibit_next.erasure = emit & (history6[DEPTH-1] | (direct_decided & history6[DEPTH]));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      dibit <= '0;
    else
      dibit <= dibit_next;

  always_ff @(posedge clk)
    high_word <= written_bits[95:64];

  // memories
  logic [2:0]                 context_fail;
  logic [SURVIVOR_MACROS-1:0] survivor_fail;

  context_mem u_context_mem (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_enable        (access1),
    .read_address       (stage1.slot.context_id),
    .read_data          (context_data),
    .low_write_enable   (access5),
    .low_write_address  (stage5.slot.context_id),
    .low_write_data     (metric5_bits[63:0]),
    .high_write_enable  (dibit.valid & dibit.data),
    .high_write_address (dibit.context_id),
    .high_write_data    (high_word),
    .test_mode          (test_mode),
    .bist               (bist),
    .bist_fail          (context_fail)
  );

  survivor_mem u_survivor_mem (
    .clk                (clk),
    .rst_n              (rst_n),
    .first_read_enable  (access1),
    .first_read_address (stage1.slot.context_id),
    .read_enable        (stage3.slot.valid & stage3.slot.data),
    .read_address       (stage3.slot.context_id),
    .write_enable       (access5),
    .write_address      (stage5.slot.context_id),
    .decisions          (decision5),
    .select             (select5),
    .newest             (newest),
    .oldest             (oldest),
    .test_mode          (test_mode),
    .bist               (bist),
    .bist_fail          (survivor_fail)
  );

  assign bist_fail = 11'({survivor_fail, context_fail});

endmodule
