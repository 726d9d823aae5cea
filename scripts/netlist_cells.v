// clock gates, which read_liberty leaves out

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Latches assign with <= so that a flop clocked on the edge that opens a latch still takes
// the latch's old value. The blocking latches that read_liberty writes lose a scan stage
// behind every lockup latch in Verilator.

module sg13g2_dlhq_1 (input D, input GATE, output reg Q);
  always @(D or GATE)
    if (GATE) Q <= D;
endmodule

module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output reg Q);
  always @(D or GATE or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (input D, input GATE, input RESET_B, output reg Q, output Q_N);
  always @(D or GATE or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output reg Q);
  always @(D or GATE_N or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

module sg13g2_dllr_1 (input D, input GATE_N, input RESET_B, output reg Q, output Q_N);
  always @(D or GATE_N or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
  assign Q_N = ~Q;
endmodule

// bond pads carry no logic
module bondpad_70x70 (input pad);
endmodule
