module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  // boundary bits 0 to 21, in boundary order
  input  logic [21:0] pad_inputs,
  // boundary bits 22 to 37, in boundary order
  input  logic [15:0] core_outputs,
  output logic [15:0] pad_outputs,
  output logic        mbist_start,
  // clk domain, synchronised here
  input  logic [15:0] mbist_status_clk
);

  // state codes of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SAMPLE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1565_3001;

  // state machine
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  logic logic_reset;

  assign logic_reset = (state == TEST_LOGIC_RESET);

  // instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic       extest;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The EXTEST select has its own flop so that the output pad multiplexers
  // see a clean edge when the instruction changes.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      extest <= 1'b0;
    end else if (logic_reset) begin
      instruction <= IDCODE;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      extest <= (instruction_shift == EXTEST);
    end
  end

  // data register selection
  logic boundary_selected;
  logic status_selected;
  logic control_selected;
  logic single_bit;

  assign boundary_selected = (instruction == EXTEST) | (instruction == SAMPLE);
  assign status_selected = (instruction == MBIST_STATUS);
  assign control_selected = (instruction == MBIST_CTRL);
  assign single_bit = ~boundary_selected & ~status_selected & (instruction != IDCODE);

  // mbist status from clk
  logic [15:0] status_synced;
  logic        done_late;
  logic        done_shown;
  logic [15:0] status_shown;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_status_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (mbist_status_clk[bit_index]),
      .q     (status_synced[bit_index])
    );
  end

  // The clk side sets the fail flags no later than done, but a synchroniser
  // can resolve one TCK cycle late. Done therefore rises here one cycle after
  // its synchroniser does, and pass and the fail flags read 0 until it has.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_late <= 1'b0;
    end else begin
      done_late <= status_synced[0];
    end
  end

  assign done_shown = status_synced[0] & done_late;
  assign status_shown[0] = done_shown;
  assign status_shown[1] = status_synced[1];
  assign status_shown[2] = status_synced[2];
  assign status_shown[3] = status_synced[3] & done_shown;
  assign status_shown[4] = status_synced[4];
  assign status_shown[15:5] = status_synced[15:5] & {11{done_shown}};

  // IDCODE, MBIST_STATUS, MBIST_CTRL and BYPASS share one shift register and
  // TDI enters at bit 31, 15 or 0 to set the length
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [31:0] data_captured;

  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    if (status_selected) begin
      data_shifted[15] = tdi;
    end
    if (single_bit) begin
      data_shifted[0] = tdi;
    end
  end

  always_comb begin
    data_captured = '0;
    if (instruction == IDCODE) begin
      data_captured = IDCODE_VALUE;
    end else if (status_selected) begin
      data_captured[15:0] = status_shown;
    end else if (control_selected) begin
      data_captured[0] = mbist_start;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR && !boundary_selected) begin
      data_shift <= data_captured;
    end else if (state == SHIFT_DR && !boundary_selected) begin
      data_shift <= data_shifted;
    end
  end

  // mbist start level
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (logic_reset) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && control_selected) begin
      mbist_start <= data_shift[0];
    end
  end

  // boundary register
  logic boundary_out;

  boundary_register u_boundary (
    .tck          (tck),
    .trst_n       (trst_n),
    .tdi          (tdi),
    .capture      (state == CAPTURE_DR && boundary_selected),
    .shift        (state == SHIFT_DR && boundary_selected),
    .update       (state == UPDATE_DR && boundary_selected),
    .logic_reset  (logic_reset),
    .extest       (extest),
    .pad_inputs   (pad_inputs),
    .core_outputs (core_outputs),
    .pad_outputs  (pad_outputs),
    .serial_out   (boundary_out)
  );

  // TDO, changed on the falling edge
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (boundary_selected) begin
      tdo_next = boundary_out;
    end else begin
      tdo_next = data_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= tdo_next;
      tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
