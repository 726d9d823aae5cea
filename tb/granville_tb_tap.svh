  // JTAG master, TCK 20 MHz
  localparam real TCK_HALF_NS = 25.0;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1565_3001;
  localparam int BOUNDARY_LENGTH = 38;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // boundary pins as the input cells and the output cells see them in SAMPLE, bit 0 first
  wire [BOUNDARY_LENGTH-1:0] boundary_pins = {
    spi_miso, tx_valid, tx_seg_start, tx_tag, tx_erasure, tx_data, tx_clk,
    spi_mosi, spi_cs_n, spi_sclk, rst_n, clk,
    rx_field_sync, rx_seg_sync, rx_valid, rx_tag, rx_sym, rx_clk
  };

  // under EXTEST the output pins follow the update stage, which loads in Update-DR alone
  bit extest_watch = 1'b0;

  always @(boundary_pins[BOUNDARY_LENGTH-1:22]) begin
    if (extest_watch && tap_state != UPDATE_DR) begin
      fail($sformatf("EXTEST output pins changed to %04h in %s", boundary_pins[BOUNDARY_LENGTH-1:22],
                     tap_state.name()));
    end
  end

  // clk cycle count at the last Capture-DR rising edge and Update-DR falling edge
  longint capture_dr_cycles = 0;
  longint update_dr_cycles = 0;

  // pins around the capture edge of the last DR scan, and the bits that moved near it
  logic [BOUNDARY_LENGTH-1:0] capture_pins;
  logic [BOUNDARY_LENGTH-1:0] capture_unstable;

  // one TCK cycle; before tdo is read, the pull is flipped both ways to see whether tdo
  // floats, as it must in every state but Shift-IR and Shift-DR
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    logic low;
    logic high;
    logic [BOUNDARY_LENGTH-1:0] pins_before;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS - 3.0);
    tdo_pull = 1'b0;
    #1;
    low = jtag_tdo;
    tdo_pull = 1'b1;
    #1;
    high = jtag_tdo;
    #1;
    tdo = jtag_tdo;
    if (tap_state == SHIFT_DR || tap_state == SHIFT_IR) begin
      if (low != high) begin
        fail("jtag_tdo floats in a shift state");
      end
    end
    else if (low == high) begin
      fail($sformatf("jtag_tdo driven to %0d outside Shift-IR and Shift-DR (state %s)", low, tap_state.name()));
    end
    pins_before = boundary_pins;
    jtag_tck = 1'b1;
    if (tap_state == CAPTURE_DR) begin
      capture_dr_cycles = clk_cycles;
      capture_pins = pins_before;
      #0.5;
      capture_unstable = pins_before ^ boundary_pins;
      #(TCK_HALF_NS - 0.5);
    end
    else begin
      #(TCK_HALF_NS);
    end
    tap_state = tap_next(tap_state, tms);
    jtag_tck = 1'b0;
    if (tap_state == UPDATE_DR) begin
      update_dr_cycles = clk_cycles;
    end
  endtask

  // TAP sequences run in one process, for the same reason as SPI frames
  typedef enum int {TAP_IDLE, TAP_RESET, TAP_IR, TAP_DR, TAP_RAW} tap_kind_t;

  tap_kind_t   tap_kind;
  int          tap_length;
  logic [63:0] tap_in;
  logic [63:0] tap_tms;
  logic [63:0] tap_out;
  bit          tap_go = 1'b0;

  initial begin : tap_server
    bit   tms [80];
    bit   tdi [80];
    bit   tdo;
    int   count;
    int   first;
    forever begin
      wait (tap_go);
      count = 0;
      first = 0;
      case (tap_kind)
        TAP_IDLE: begin
          tms[0] = 1'b0;
          count = 1;
        end
        TAP_RESET: begin
          for (int i = 0; i < 5; i++) begin
            tms[i] = 1'b1;
          end
          tms[5] = 1'b0;
          count = 6;
        end
        TAP_RAW: begin
          for (int i = 0; i < tap_length; i++) begin
            tms[i] = tap_tms[i];
            tdi[i] = tap_in[i];
          end
          count = tap_length;
        end
        default: begin
          tms[0] = 1'b1;
          if (tap_kind == TAP_IR) begin
            tms[1] = 1'b1;
            count = 2;
          end
          else begin
            count = 1;
          end
          tms[count] = 1'b0;
          tms[count + 1] = 1'b0;
          count += 2;
          first = count;
          for (int i = 0; i < tap_length; i++) begin
            tms[count] = (i == tap_length - 1);
            tdi[count] = tap_in[i];
            count++;
          end
          tms[count] = 1'b1;
          tms[count + 1] = 1'b0;
          count += 2;
        end
      endcase
      if (tap_kind != TAP_IDLE && tap_kind != TAP_RESET && tap_state != RUN_TEST_IDLE) begin
        fail($sformatf("bench: scan from %s", tap_state.name()));
      end
      tap_out = '0;
      for (int i = 0; i < count; i++) begin
        tck_cycle(tms[i], (i >= first && i < first + tap_length) ? tdi[i] : 1'b1, tdo);
        if (i >= first && i < first + tap_length) begin
          tap_out[i - first] = tdo;
        end
      end
      tap_go = 1'b0;
    end
  end

  task automatic tap_sequence(input tap_kind_t kind, input int length, input logic [63:0] data_in,
                              output logic [63:0] data_out);
    tap_kind = kind;
    tap_length = length;
    tap_in = data_in;
    tap_go = 1'b1;
    wait (!tap_go);
    data_out = tap_out;
  endtask

  // free TMS and TDI bits from Run-Test/Idle, bit 0 first. out gets the TDO bits of the
  // Shift-IR and Shift-DR cycles in order
  task automatic tap_raw(input int length, input logic [63:0] tms, input logic [63:0] tdi,
                         output logic [63:0] out, output int shifted);
    logic [63:0] every;
    tap_state_t  state;
    tap_tms = tms;
    tap_sequence(TAP_RAW, length, tdi, every);
    out = '0;
    shifted = 0;
    state = RUN_TEST_IDLE;
    for (int i = 0; i < length; i++) begin
      if (state == SHIFT_IR || state == SHIFT_DR) begin
        out[shifted] = every[i];
        shifted++;
      end
      state = tap_next(state, tms[i]);
    end
    if (tap_state != RUN_TEST_IDLE) begin
      fail($sformatf("bench: TMS sequence ends in %s", tap_state.name()));
    end
  endtask

  // bits from text, spaces skipped, with ones beyond the text
  function automatic logic [63:0] text_bits(string text, output int count);
    logic [63:0] value;
    value = '1;
    count = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "0" || text[i] == "1") begin
        value[count] = (text[i] == "1");
        count++;
      end
    end
    return value;
  endfunction

  task automatic tap_script(input string tms_text, input string tdi_text, output logic [63:0] out,
                            output int shifted);
    logic [63:0] tms;
    logic [63:0] tdi;
    int          length;
    int          tdi_length;
    tms = text_bits(tms_text, length);
    tdi = text_bits(tdi_text, tdi_length);
    if (tdi_length != 0 && tdi_length != length) begin
      fail($sformatf("bench: %0d TMS bits and %0d TDI bits", length, tdi_length));
    end
    tap_raw(length, tms, tdi, out, shifted);
  endtask

  task automatic tap_idle();
    logic [63:0] unused;
    tap_sequence(TAP_IDLE, 0, '0, unused);
  endtask

  // Test-Logic-Reset by five TMS ones, then Run-Test/Idle
  task automatic tap_reset_tms();
    logic [63:0] unused;
    tap_sequence(TAP_RESET, 0, '0, unused);
  endtask

  // jtag_trst_n pulse in Run-Test/Idle, the TAP used on the first TCK edge after it
  task automatic tap_trst_pulse();
    #(TCK_HALF_NS);
    jtag_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #(4.0 * TCK_HALF_NS);
    expect_tdo_floating("while jtag_trst_n is low");
    jtag_trst_n = 1'b1;
    tap_idle();
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] value;
    tap_sequence(TAP_IR, 4, 64'(instruction), value);
    captured = value[3:0];
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured != 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
  endtask

  // data scan of up to 64 bits, bit 0 first, from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_sequence(TAP_DR, length, data_in, data_out);
  endtask

  task automatic expect_idcode(string when);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] != IDCODE) begin
      fail($sformatf("IDCODE %s: read %08h", when, value[31:0]));
    end
  endtask

  // MBIST through the TAP
  task automatic mbist_level(bit level);
    logic [63:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, level}, value);
  endtask

  // every read holds to the bit definitions: pass only with done and no fail flag, and once
  // done reads 1, pass and the fail flags are final
  task automatic mbist_status(output logic [15:0] status);
    logic [63:0] value;
    tap_dr(16, 64'h0, value);
    status = value[15:0];
    if (status[3] && (!status[0] || status[15:5] != '0)) begin
      fail($sformatf("MBIST_STATUS %04h shows pass without done, or with a fail flag", status));
    end
    if (status[0] && status[3] == (status[15:5] != '0)) begin
      fail($sformatf("MBIST_STATUS %04h shows done with pass not matching the fail flags", status));
    end
  endtask

  function automatic string status_text(logic [15:0] status);
    return $sformatf("%04h (done %0d busy %0d refused %0d pass %0d clk reset %0d fail %03h)", status,
                     status[0], status[1], status[2], status[3], status[4], status[15:5]);
  endfunction
