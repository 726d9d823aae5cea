module output_queue
  import granville_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  clear,
  input  byte_t in_byte,
  input  logic  take,
  output byte_t head,
  output logic  drop_event
);

  localparam int DEPTH = 64;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [2:0] channel;
    logic [7:0] data;
    logic       erasure;
    logic       seg_start;
  } entry_t;

  entry_t                store [DEPTH];
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic                  empty;
  logic                  full;
  logic                  write;
  entry_t                oldest;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[INDEX_BITS], read_pointer[INDEX_BITS-1:0]};
  assign write = in_byte.valid && !full && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= in_byte.valid && full && !clear;
      if (clear) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (take && !empty) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store[i] <= '0;
      end else if (write && write_pointer[INDEX_BITS-1:0] == i) begin
        store[i] <= {in_byte.channel, in_byte.data, in_byte.erasure, in_byte.seg_start};
      end
    end
  end

  assign oldest = store[read_pointer[INDEX_BITS-1:0]];
  assign head = {!empty, oldest};

endmodule
