module byte_assembler
  import granville_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   clear,
  input  dibit_t dibit_in,
  output byte_t  out_byte
);

  localparam int PACKET_BYTES = 207;

  // phase of a context's first turn in a field, (0 - (D - 1)) mod 4
  localparam logic [1:0] FIRST_PHASE = 2'((4 - (SURVIVOR_DEPTH - 1) % 4) % 4);

  // byte 0 of a field completes three turns after FIRST_OUTPUT_POSITION, outside the skip
  // window, so it always waits and leaves at encoder 0's next slot
  localparam int FIELD_FIRST_SEND = FIRST_OUTPUT_POSITION + 4 * ENCODERS;

  // the partial byte also holds a completed byte that waits for its slot. it always leaves at
  // the context's next slot, before that slot's dibit can start a new byte
  typedef struct packed {
    logic [1:0] phase;
    logic [7:0] partial;
    logic       erasure;
  } context_state_t;

  context_state_t      state [CONTEXTS];
  logic [CONTEXTS-1:0] pending;

  // input stage: the dibit crosses from the trellis in the spine to the east strip in a cycle
  // of its own. A context recurs no sooner than 12 cycles after its last turn, so the extra
  // cycle needs no bypass between the state write and the next read.
  // The stage also decodes the context into a one-hot select, so that the state read in the
  // next cycle is an AND-OR of registers rather than a mux tree under a few heavily loaded
  // address bits.
  dibit_t              dibit;
  logic [CONTEXTS-1:0] select;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dibit <= '0;
      select <= '0;
    end else begin
      dibit <= dibit_in;
      dibit.valid <= dibit_in.valid & ~clear;
      select <= CONTEXTS'(1) << dibit_in.context_id;
    end

  // stage A: read the context state
  dibit_t         slot;
  context_state_t read_state;
  logic           read_pending;
  logic           first_turn;
  logic           skipped;
  logic           field_first_send;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot <= '0;
      first_turn <= 1'b0;
      skipped <= 1'b0;
      field_first_send <= 1'b0;
    end else begin
      slot <= dibit;
      slot.valid <= dibit.valid & ~clear;
      first_turn <= dibit.first_segment && dibit.position < 10'd16;
      skipped <= dibit.position % 10'd12 < 10'd4 && dibit.position < 10'(SKIP_WINDOW_END);
      field_first_send <= dibit.first_segment && dibit.position == 10'(FIELD_FIRST_SEND);
    end

  localparam int STATE_BITS = $bits(context_state_t);

  logic [CONTEXTS-1:0] selected_bits [STATE_BITS];
  context_state_t      selected_state;

  always_comb
    for (int bit_index = 0; bit_index < STATE_BITS; bit_index++) begin
      for (int index = 0; index < CONTEXTS; index++)
        selected_bits[bit_index][index] = state[index][bit_index] & select[index];
      selected_state[bit_index] = |selected_bits[bit_index];
    end

  always_ff @(posedge clk)
    read_state <= selected_state;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= |(pending & select);

  // stage B: place the dibit, send a waiting or completed byte
  logic [1:0]     phase;
  logic [7:0]     assembled;
  logic           assembled_erasure;
  logic           complete;
  logic           send_waiting;
  logic           send_now;
  context_state_t next_state;
  logic           pending_next;

  assign phase = first_turn ? FIRST_PHASE : read_state.phase;
  assign complete = slot.out_valid && phase == 2'd3;
  assign send_waiting = slot.valid & read_pending;
  assign send_now = slot.valid & complete & skipped;

  always_comb begin
    assembled = read_state.partial;
    case (phase)
      2'd0: assembled[7:6] = slot.dibit;
      2'd1: assembled[5:4] = slot.dibit;
      2'd2: assembled[3:2] = slot.dibit;
      default: assembled[1:0] = slot.dibit;
    endcase
  end

  assign pending_next = complete & ~skipped;
  assign assembled_erasure = (phase != 2'd0 && read_state.erasure) | slot.erasure;

  always_comb begin
    next_state = read_state;
    if (slot.data)
      next_state.phase = phase + 2'd1;
    if (slot.out_valid) begin
      next_state.partial = assembled;
      next_state.erasure = assembled_erasure;
    end
  end

  // clear resets only the pending flags. phase, partial byte and erasure are rewritten at each
  // context's first turn and first dibit before they are used
  always_ff @(posedge clk)
    if (slot.valid)
      state[slot.context_id] <= next_state;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= '0;
    else if (clear)
      pending <= '0;
    else if (slot.valid)
      pending[slot.context_id] <= pending_next;

  // sent count per channel, the index of the channel's last byte in its packet
  logic [CHANNELS-1:0][7:0] sent_count;
  logic                     send;
  logic [7:0]               count_next;

  assign send = send_waiting | send_now;

  always_comb
    if (send_waiting && field_first_send)
      count_next = 8'd0;
    else if (sent_count[slot.channel] == 8'(PACKET_BYTES - 1))
      count_next = 8'd0;
    else
      count_next = sent_count[slot.channel] + 8'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sent_count <= '0;
    else if (clear)
      sent_count <= '0;
    else if (send)
      sent_count[slot.channel] <= count_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_byte <= '0;
    else begin
      out_byte.valid <= send & ~clear;
      out_byte.channel <= slot.channel;
      out_byte.data <= send_waiting ? read_state.partial : assembled;
      out_byte.erasure <= send_waiting ? read_state.erasure : assembled_erasure;
      out_byte.seg_start <= count_next == 8'd0;
    end

endmodule
