package granville_pkg;

  localparam int CHANNELS = 8;
  localparam int ENCODERS = 12;
  localparam int CONTEXTS = CHANNELS * ENCODERS;
  localparam int SURVIVOR_DEPTH = 16;
  localparam int SURVIVOR_MACROS = SURVIVOR_DEPTH / 2;
  localparam int COUNT_BITS = $clog2(SURVIVOR_DEPTH);
  localparam int SEGMENT_LENGTH = 832;

  // output positions that depend on the survivor depth
  localparam int FIRST_OUTPUT_POSITION = 4 + 12 * (SURVIVOR_DEPTH - 1);
  localparam int SKIP_WINDOW_END = 12 * (SURVIVOR_DEPTH + 2) + 4;

  // input bus word, as captured and stored in the input FIFO
  typedef struct packed {
    logic       valid;
    logic       field_sync;
    logic       seg_sync;
    logic [2:0] tag;
    logic [9:0] sym;
  } rx_word_t;

  // one slot of a locked channel's data segment, front end to trellis
  typedef struct packed {
    logic               valid;
    logic               data;
    logic [6:0]         context_id;
    logic [2:0]         channel;
    logic [9:0]         position;
    logic               first_segment;
    logic signed [10:0] value;
    logic               blank;
    logic               path;
    logic               start;
    logic               prev_sign;
    logic               out_enable;
  } symbol_t;

  // the same slot after the trellis, trellis to byte assembler
  typedef struct packed {
    logic       valid;
    logic       data;
    logic [6:0] context_id;
    logic [2:0] channel;
    logic [9:0] position;
    logic       first_segment;
    logic       out_valid;
    logic [1:0] dibit;
    logic       erasure;
  } dibit_t;

  // a byte in transmit order, byte assembler to output queue
  typedef struct packed {
    logic       valid;
    logic [2:0] channel;
    logic [7:0] data;
    logic       erasure;
    logic       seg_start;
  } byte_t;

  // broadcast from the MBIST controller to every macro wrapper
  typedef struct packed {
    logic       enable;
    logic       port;
    logic       access;
    logic       write;
    logic       read;
    logic [7:0] address;
    logic       data;
    logic       compare;
    logic       expect_bit;
    logic       clear;
  } bist_bus_t;

endpackage
