module comb_delay
  import granville_pkg::*;
(
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] channel_clk,
  input  logic [2:0]          channel,
  input  logic                keep,
  input  logic [9:0]          sym,
  input  logic                blank,
  output logic [9:0]          delayed_sym,
  output logic                delayed_blank
);

  typedef struct packed {
    logic       blank;
    logic [9:0] sym;
  } entry_t;

  // each channel's line is a 12-deep circular shift register whose last entry is the symbol
  // 12 slots earlier, which is the entry a slot counter would address
  entry_t oldest_entry [CHANNELS];
  entry_t oldest;
  entry_t newest;

  assign oldest = oldest_entry[channel];
  assign delayed_sym = oldest.sym;
  assign delayed_blank = oldest.blank;

  // sync positions put the oldest entry back, so the entry keeps its value
  assign newest = keep ? oldest : {blank, sym};

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_line
    entry_t line [ENCODERS];

    always_ff @(posedge channel_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < ENCODERS; i++) begin
          line[i] <= '0;
        end
      end else begin
        line[0] <= newest;
        for (int i = 1; i < ENCODERS; i++) begin
          line[i] <= line[i-1];
        end
      end
    end

    assign oldest_entry[c] = line[ENCODERS-1];
  end

endmodule
