module pn511 #(
  parameter int OFFSET = 4
) (
  input  logic [9:0] position,
  output logic       level
);

  // bit n of PN511 at segment position n + OFFSET, zero elsewhere
  function automatic logic [1023:0] sequence_table();
    logic [510:0]  bits;
    logic [1023:0] table_bits;
    bits = '0;
    bits[7] = 1'b1;
    for (int n = 0; n < 502; n++) begin
      bits[n+9] = bits[n+7] ^ bits[n+6] ^ bits[n+4] ^ bits[n+3] ^ bits[n+1] ^ bits[n];
    end
    table_bits = '0;
    for (int n = 0; n < 511; n++) begin
      table_bits[n+OFFSET] = bits[n];
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] SEQUENCE = sequence_table();

  assign level = SEQUENCE[position];

endmodule
