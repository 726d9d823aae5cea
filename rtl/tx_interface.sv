module tx_interface
  import granville_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  byte_t      head,
  output logic       take,
  output logic       tx_clk,
  output logic [7:0] tx_data,
  output logic       tx_erasure,
  output logic [2:0] tx_tag,
  output logic       tx_seg_start,
  output logic       tx_valid
);

  // bus phase
  logic phase;
  logic load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign load = !phase;

  // tx_clk rises on the second falling edge after a load, 1.5 periods after the data change
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_clk <= 1'b0;
    end else begin
      tx_clk <= !phase;
    end
  end

  assign take = load && head.valid && !clear;

  // data registers, loaded on alternate cycles only, because the output timing is a
  // multicycle path from clk to tx_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_erasure <= 1'b0;
      tx_tag <= '0;
      tx_seg_start <= 1'b0;
      tx_valid <= 1'b0;
    end else if (load) begin
      if (take) begin
        tx_data <= head.data;
        tx_erasure <= head.erasure;
        tx_tag <= head.channel;
        tx_seg_start <= head.seg_start;
        tx_valid <= 1'b1;
      end else begin
        tx_data <= '0;
        tx_erasure <= 1'b0;
        tx_tag <= '0;
        tx_seg_start <= 1'b0;
        tx_valid <= 1'b0;
      end
    end
  end

  data_on_load_cycles : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(load) || $stable({tx_data, tx_erasure, tx_tag, tx_seg_start, tx_valid})
  );

endmodule
