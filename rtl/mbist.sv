module mbist
  import granville_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_level,
  input  logic        decoder_held,
  output bist_bus_t   bist,
  input  logic [10:0] bist_fail,
  output logic [15:0] status
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN
  } state_t;

  // start level from the TAP
  // The synchroniser resets high, so a level left high across a clk reset is
  // never taken for a new rising edge.
  logic start_synced;
  logic armed;
  logic start_request;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= ~start_synced;
    end
  end

  assign start_request = armed & start_synced;

  // march sequencer
  state_t     state;
  logic       port;
  logic [2:0] element;
  logic       second_operation;
  logic [7:0] address;
  logic [1:0] drain_count;
  logic       accept;
  logic       marching;
  logic       write_operation;
  logic       down;
  logic       word_done;
  logic       element_done;
  logic       last_operation;

  assign accept = start_request & (state == IDLE) & decoder_held;
  assign marching = (state == MARCH);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign write_operation = (element == 3'd0) | second_operation;
  assign down = (element >= 3'd3);
  assign word_done = (element == 3'd0) | (element == 3'd5) | second_operation;
  assign element_done = word_done & (down ? (address == 8'd0) : (address == 8'd255));
  assign last_operation = port & (element == 3'd5) & element_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      port <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETUP;
          end
          port <= 1'b0;
          element <= 3'd0;
          second_operation <= 1'b0;
          address <= 8'd0;
          drain_count <= 2'd0;
        end
        SETUP: begin
          state <= MARCH;
        end
        MARCH: begin
          if (last_operation) begin
            state <= DRAIN;
          end
          if (!word_done) begin
            second_operation <= 1'b1;
          end else if (!element_done) begin
            second_operation <= 1'b0;
            address <= down ? address - 8'd1 : address + 8'd1;
          end else begin
            second_operation <= 1'b0;
            // elements 3 to 5 start at the top word, the others at word 0
            address <= (element >= 3'd2 && element <= 3'd4) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              element <= 3'd0;
              port <= 1'b1;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bist bus, registered
  // BIST_EN rises at the wrappers one cycle after bist.enable and the first
  // access reaches the macros two cycles after that. The last access is on
  // the bus in the cycle before bist.enable falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.enable <= accept | (state == SETUP) | marching;
      bist.clear <= accept;
      bist.port <= port;
      bist.access <= marching;
      bist.write <= marching & write_operation;
      bist.read <= marching & ~write_operation;
      bist.compare <= marching & ~write_operation;
      bist.address <= address;
      bist.data <= element[0];
      bist.expect_bit <= ~element[0];
    end
  end

  // status
  // The last compare is registered in its wrapper two cycles after it reaches
  // the macro, so done and pass wait until drain_count reaches 3, one cycle
  // after the fail flags are final.
  logic done;
  logic busy;
  logic refused;
  logic pass;
  logic reset_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
      refused <= 1'b0;
      pass <= 1'b0;
      reset_active <= 1'b1;
    end else begin
      reset_active <= 1'b0;
      if (accept) begin
        done <= 1'b0;
        busy <= 1'b1;
        refused <= 1'b0;
        pass <= 1'b0;
      end else if (start_request & (state == IDLE)) begin
        refused <= 1'b1;
      end else if (state == DRAIN && drain_count == 2'd3) begin
        done <= 1'b1;
        busy <= 1'b0;
        pass <= ~|bist_fail;
      end
    end
  end

  assign status = {bist_fail, reset_active, pass, refused, busy, done};

endmodule
