module input_fifo
  import granville_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  rx_word_t    first_word,
  input  rx_word_t    second_word,
  input  logic        pair_write,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        word_ready,
  output rx_word_t    word,
  output logic        word_valid,
  output logic [15:0] drop_words
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] count_gray(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] count_binary(input logic [15:0] code);
    logic [15:0] binary;
    binary[15] = code[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ code[i];
    end
    return binary;
  endfunction

  // read side ready, crossing into rx_clk
  logic read_ready;
  logic write_ready;

  sync_2ff u_ready_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_ready),
    .q     (write_ready)
  );

  // write side
  rx_word_t   first_store [DEPTH];
  rx_word_t   second_store [DEPTH];
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic [3:0] write_binary_next;

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (pair_write && write_ready && !full) begin
      write_binary <= write_binary_next;
      write_gray <= gray(write_binary_next);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        first_store[i] <= '0;
        second_store[i] <= '0;
      end else if (pair_write && write_ready && !full && write_binary[2:0] == i) begin
        first_store[i] <= first_word;
        second_store[i] <= second_word;
      end
    end
  end

  // pointer crossings
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  for (genvar b = 0; b < 4; b++) begin : pointer_sync
    sync_2ff u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_synced[b])
    );

    sync_2ff u_read_sync (
      .clk   (rx_clk),
      .rst_n (rx_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_synced[b])
    );
  end

  // read side, one word per cycle
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic       second_next;
  logic       empty;
  rx_word_t   head_first;
  rx_word_t   head_second;
  logic       take_first;
  logic       pair_done;
  logic       load;

  assign empty = read_gray == write_gray_synced;
  assign head_first = first_store[read_binary[2:0]];
  assign head_second = second_store[read_binary[2:0]];
  assign take_first = !second_next && head_first.valid;
  assign pair_done = !take_first || !head_second.valid;
  assign read_binary_next = read_binary + 4'd1;
  assign load = !word_valid || word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
      second_next <= 1'b0;
      word <= '0;
      word_valid <= 1'b0;
    end else begin
      read_ready <= !clear;

      // the soft reset discards a pair a cycle until the pointers meet, and never moves a
      // pointer by more than one Gray step
      if (clear) begin
        word_valid <= 1'b0;
        second_next <= 1'b0;
        if (!empty) begin
          read_binary <= read_binary_next;
          read_gray <= gray(read_binary_next);
        end
      end else if (load) begin
        word_valid <= !empty;
        if (!empty) begin
          word <= take_first ? head_first : head_second;
          second_next <= !pair_done;
          if (pair_done) begin
            read_binary <= read_binary_next;
            read_gray <= gray(read_binary_next);
          end
        end
      end
    end
  end

  // drop counters, one per word of the pair
  // each counter steps by one Gray code per dropped word, so the count stays exact while clk
  // stops, up to 65,535 words dropped within one stop
  logic        dropping;
  logic [15:0] first_drop_binary;
  logic [15:0] first_drop_next;
  logic [15:0] first_drop_gray;
  logic [15:0] second_drop_binary;
  logic [15:0] second_drop_next;
  logic [15:0] second_drop_gray;

  assign dropping = pair_write && write_ready && full;
  assign first_drop_next = first_drop_binary + 16'd1;
  assign second_drop_next = second_drop_binary + 16'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      first_drop_binary <= '0;
      first_drop_gray <= '0;
    end else if (dropping && first_word.valid) begin
      first_drop_binary <= first_drop_next;
      first_drop_gray <= count_gray(first_drop_next);
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      second_drop_binary <= '0;
      second_drop_gray <= '0;
    end else if (dropping && second_word.valid) begin
      second_drop_binary <= second_drop_next;
      second_drop_gray <= count_gray(second_drop_next);
    end
  end

  // drop counter crossings
  logic [15:0] first_drop_synced;
  logic [15:0] second_drop_synced;

  for (genvar b = 0; b < 16; b++) begin : drop_sync
    sync_2ff u_first_drop_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (first_drop_gray[b]),
      .q     (first_drop_synced[b])
    );

    sync_2ff u_second_drop_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (second_drop_gray[b]),
      .q     (second_drop_synced[b])
    );
  end

  // words dropped since the last cycle
  // both sides reset to code 0 from rst_n, and the counters step only once the read side is
  // ready, so neither order of reset release shows a step here
  logic [15:0] first_drop_count;
  logic [15:0] second_drop_count;
  logic [15:0] drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_drop_count <= '0;
      second_drop_count <= '0;
      drop_seen <= '0;
      drop_words <= '0;
    end else begin
      first_drop_count <= count_binary(first_drop_synced);
      second_drop_count <= count_binary(second_drop_synced);
      drop_seen <= first_drop_count + second_drop_count;
      drop_words <= first_drop_count + second_drop_count - drop_seen;
    end
  end

endmodule
