module rx_capture
  import granville_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rst_n,
  input  logic [9:0] rx_sym,
  input  logic [2:0] rx_tag,
  input  logic       rx_valid,
  input  logic       rx_seg_sync,
  input  logic       rx_field_sync,
  output rx_word_t   first_word,
  output rx_word_t   second_word,
  output logic       pair_write
);

  rx_word_t bus_word;
  rx_word_t rise_word;
  rx_word_t fall_word;

  assign bus_word = {rx_valid, rx_field_sync, rx_seg_sync, rx_tag, rx_sym};

  // word launched on the falling edge
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_word <= '0;
    end else begin
      rise_word <= bus_word;
    end
  end

  // word launched on the rising edge
  always_ff @(negedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_word <= '0;
    end else begin
      fall_word <= bus_word;
    end
  end

  assign first_word = rise_word;
  assign second_word = fall_word;
  assign pair_write = rise_word.valid | fall_word.valid;

endmodule
