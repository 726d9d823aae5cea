module process_monitor (
  inout wire PAD_A,
  inout wire PAD_B,
  inout wire VDD,
  inout wire VSS
);

endmodule
