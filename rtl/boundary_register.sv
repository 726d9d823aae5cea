module boundary_register (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdi,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        logic_reset,
  input  logic        extest,
  input  logic [21:0] pad_inputs,
  input  logic [15:0] core_outputs,
  output logic [15:0] pad_outputs,
  output logic        serial_out
);

  // cell n is bit n, and bit 0 is nearest TDO
  logic [37:0] shift_stage;
  logic [15:0] update_stage;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_stage <= '0;
    end else if (capture) begin
      shift_stage <= {core_outputs, pad_inputs};
    end else if (shift) begin
      shift_stage <= {tdi, shift_stage[37:1]};
    end
  end

  // output cells only, loaded on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_stage <= '0;
    end else if (logic_reset) begin
      update_stage <= '0;
    end else if (update) begin
      update_stage <= shift_stage[37:22];
    end
  end

  assign pad_outputs = extest ? update_stage : core_outputs;
  assign serial_out = shift_stage[0];

endmodule
