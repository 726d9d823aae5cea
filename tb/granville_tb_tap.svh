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

  // boundary cell order as the BSDL gives it, one cell a line from bit 0: port, bit (0 for a
  // scalar port) and function, after a line that starts with the count in hex
  localparam string BOUNDARY_ORDER = {CASES_DIR, "boundary_order.txt"};
  localparam int    CODE_BITS = $clog2(BOUNDARY_LENGTH + 1);

  string                      order_port [BOUNDARY_LENGTH];
  int                         order_bit [BOUNDARY_LENGTH];
  bit                         order_output [BOUNDARY_LENGTH];
  bit                         order_loaded = 1'b0;
  logic [BOUNDARY_LENGTH-1:0] order_pins_at_capture;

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
      if (order_loaded) begin
        order_pins_at_capture = order_pins();
      end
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

  // boundary pins by name
  function automatic int port_width(string port);
    case (port)
      "rx_sym": return 10;
      "tx_data": return 8;
      "rx_tag", "tx_tag": return 3;
      "rx_clk", "rx_valid", "rx_seg_sync", "rx_field_sync", "clk", "rst_n", "spi_sclk", "spi_cs_n",
      "spi_mosi", "tx_clk", "tx_erasure", "tx_seg_start", "tx_valid", "spi_miso": return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit port_is_output(string port);
    return port.substr(0, 2) == "tx_" || port == "spi_miso";
  endfunction

  function automatic logic pin_value(string port, int index);
    case (port)
      "rx_clk": return rx_clk;
      "rx_sym": return rx_sym[index];
      "rx_tag": return rx_tag[index];
      "rx_valid": return rx_valid;
      "rx_seg_sync": return rx_seg_sync;
      "rx_field_sync": return rx_field_sync;
      "clk": return clk;
      "rst_n": return rst_n;
      "spi_sclk": return spi_sclk;
      "spi_cs_n": return spi_cs_n;
      "spi_mosi": return spi_mosi;
      "tx_clk": return tx_clk;
      "tx_data": return tx_data[index];
      "tx_erasure": return tx_erasure;
      "tx_tag": return tx_tag[index];
      "tx_seg_start": return tx_seg_start;
      "tx_valid": return tx_valid;
      "spi_miso": return spi_miso;
      default: return 1'bx;
    endcase
  endfunction

  // clk and rx_clk only while their generators are parked
  task automatic drive_pin(string port, int index, bit value);
    case (port)
      "rx_clk": rx_clk = value;
      "rx_sym": rx_sym[index] = value;
      "rx_tag": rx_tag[index] = value;
      "rx_valid": rx_valid = value;
      "rx_seg_sync": rx_seg_sync = value;
      "rx_field_sync": rx_field_sync = value;
      "clk": clk = value;
      "rst_n": rst_n = value;
      "spi_sclk": spi_sclk = value;
      "spi_cs_n": spi_cs_n = value;
      "spi_mosi": spi_mosi = value;
      default: fail($sformatf("bench: %s is not an input pin", port));
    endcase
  endtask

  function automatic string cell_text(int position);
    if (port_width(order_port[position]) == 1) begin
      return order_port[position];
    end
    return $sformatf("%s[%0d]", order_port[position], order_bit[position]);
  endfunction

  function automatic logic [BOUNDARY_LENGTH-1:0] order_pins();
    logic [BOUNDARY_LENGTH-1:0] pins;
    for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
      pins[position] = pin_value(order_port[position], order_bit[position]);
    end
    return pins;
  endfunction

  task automatic load_boundary_order();
    int    file;
    int    count;
    int    fields;
    int    index;
    string line;
    string port;
    string kind;
    order_loaded = 1'b0;
    file = $fopen(BOUNDARY_ORDER, "r");
    if (file == 0) begin
      fail($sformatf("missing %s", BOUNDARY_ORDER));
      return;
    end
    count = 0;
    fields = $fgets(line, file) ? $sscanf(line, "%h", count) : 0;
    if (fields != 1 || count != BOUNDARY_LENGTH) begin
      fail($sformatf("%s holds %0d cells, the boundary register %0d", BOUNDARY_ORDER, count, BOUNDARY_LENGTH));
      $fclose(file);
      return;
    end
    for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
      fields = $fscanf(file, "%s %d %s\n", port, index, kind);
      if (fields != 3) begin
        fail($sformatf("%s: cell %0d cannot be read", BOUNDARY_ORDER, position));
        $fclose(file);
        return;
      end
      if (index < 0 || index >= port_width(port)) begin
        fail($sformatf("%s: cell %0d names %s bit %0d, which is not a boundary pin", BOUNDARY_ORDER, position, port, index));
        $fclose(file);
        return;
      end
      if (!(kind == "input" && !port_is_output(port)) && !(kind == "output2" && port_is_output(port))) begin
        fail($sformatf("%s: cell %0d is an %s cell on %s", BOUNDARY_ORDER, position, kind, port));
        $fclose(file);
        return;
      end
      order_port[position] = port;
      order_bit[position] = index;
      order_output[position] = (kind == "output2");
      for (int earlier = 0; earlier < position; earlier++) begin
        if (order_port[earlier] == port && order_bit[earlier] == index) begin
          fail($sformatf("%s: cells %0d and %0d both name %s", BOUNDARY_ORDER, earlier, position, cell_text(position)));
          $fclose(file);
          return;
        end
      end
    end
    fields = $fscanf(file, "%s", port);
    $fclose(file);
    if (fields == 1) begin
      fail($sformatf("%s holds more than its %0d cells", BOUNDARY_ORDER, BOUNDARY_LENGTH));
      return;
    end
    order_loaded = 1'b1;
  endtask

  // every cell gets its index plus one as a code, bit k of it in pattern k and inverted in
  // pattern CODE_BITS + k, so each pin sees both levels and no two pins see the same sequence
  function automatic bit code_bit(int position, int pattern);
    logic [CODE_BITS-1:0] code;
    code = CODE_BITS'(position + 1);
    return code[pattern % CODE_BITS] ^ (pattern >= CODE_BITS);
  endfunction

  // bits of a capture that differ from what the order file expects, each cell reported once
  task automatic order_mismatch(string scan, logic [BOUNDARY_LENGTH-1:0] captured,
                                logic [BOUNDARY_LENGTH-1:0] expected, logic [BOUNDARY_LENGTH-1:0] checked,
                                string what, inout logic [BOUNDARY_LENGTH-1:0] reported);
    for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
      if (checked[position] && !reported[position] && captured[position] !== expected[position]) begin
        fail($sformatf("%s: boundary bit %0d is %b, %s of %s (the order file's cell %0d) is %b", scan, position,
                       captured[position], what, cell_text(position), position, expected[position]));
        reported[position] = 1'b1;
      end
    end
  endtask

  // the order file against the chip, with both free-running clocks parked low so that every
  // input pin holds the pattern that the bench gives it
  task automatic check_boundary_order();
    logic [63:0]                value;
    logic [BOUNDARY_LENGTH-1:0] inputs;
    logic [BOUNDARY_LENGTH-1:0] outputs;
    logic [BOUNDARY_LENGTH-1:0] pattern;
    logic [BOUNDARY_LENGTH-1:0] core_values;
    logic [BOUNDARY_LENGTH-1:0] sample_wrong;
    logic [BOUNDARY_LENGTH-1:0] extest_wrong;

    load_boundary_order();
    if (!order_loaded) begin
      return;
    end
    for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
      outputs[position] = order_output[position];
    end
    inputs = ~outputs;

    monitor_on = 1'b0;
    outputs_checked(1'b0);
    @(negedge clk);
    clk_run = 1'b0;
    rx_run = 1'b0;
    #(2.0 * RX_HALF_NS + period_ns);

    // SAMPLE: input cells capture their pins, output cells the core, which the pins follow
    sample_wrong = '0;
    tap_instruction(IR_SAMPLE);
    for (int step = 0; step < 2 * CODE_BITS; step++) begin
      // clocks change 1 ns after the other pins, so that no clock edge meets a change of rst_n
      for (int late = 0; late < 2; late++) begin
        for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
          if (inputs[position] && (order_port[position] == "clk" || order_port[position] == "rx_clk") == late) begin
            drive_pin(order_port[position], order_bit[position], code_bit(position, step));
          end
        end
        #1;
      end
      #10;
      for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
        if (inputs[position] && pin_value(order_port[position], order_bit[position]) !== code_bit(position, step)) begin
          fail($sformatf("bench: %s did not take its pattern", cell_text(position)));
        end
      end
      tap_dr(BOUNDARY_LENGTH, '0, value);
      order_mismatch($sformatf("SAMPLE pattern %0d", step), value[BOUNDARY_LENGTH-1:0], order_pins_at_capture,
                     '1, "the pin", sample_wrong);
    end

    // pins at rest, and the core's outputs frozen from here on
    drive_word('0);
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    #1;
    rx_clk = 1'b0;
    clk = 1'b0;
    #10;
    tap_dr(BOUNDARY_LENGTH, '0, value);
    order_mismatch("SAMPLE at rest", value[BOUNDARY_LENGTH-1:0], order_pins_at_capture, '1, "the pin", sample_wrong);
    core_values = value[BOUNDARY_LENGTH-1:0];

    // PRELOAD a pattern, then EXTEST drives it. A scan under EXTEST reloads it, captures the
    // core's value in the output cells and leaves the pins alone
    extest_wrong = '0;
    for (int step = 0; step < 2 * CODE_BITS; step++) begin
      pattern = '0;
      for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
        if (outputs[position]) begin
          pattern[position] = code_bit(position, step);
        end
      end
      extest_watch = 1'b0;
      tap_instruction(IR_SAMPLE);
      tap_dr(BOUNDARY_LENGTH, 64'(pattern), value);
      tap_instruction(IR_EXTEST);
      extest_watch = 1'b1;
      #1;
      order_mismatch($sformatf("EXTEST pattern %0d", step), pattern, order_pins(), outputs, "the pin", extest_wrong);
      tap_dr(BOUNDARY_LENGTH, 64'(pattern), value);
      order_mismatch($sformatf("EXTEST pattern %0d capture", step), value[BOUNDARY_LENGTH-1:0],
                     order_pins_at_capture, inputs, "the pin", extest_wrong);
      order_mismatch($sformatf("EXTEST pattern %0d capture", step), value[BOUNDARY_LENGTH-1:0], core_values,
                     outputs, "the core's value", extest_wrong);
      #1;
      order_mismatch($sformatf("EXTEST pattern %0d after an update", step), pattern, order_pins(), outputs,
                     "the pin", extest_wrong);
    end

    extest_watch = 1'b0;
    tap_instruction(IR_IDCODE);
    $display("boundary order: %0d cells of %s, %0d SAMPLE and %0d EXTEST patterns, %0d and %0d cells wrong",
             BOUNDARY_LENGTH, BOUNDARY_ORDER, 2 * CODE_BITS + 1, 2 * CODE_BITS, $countones(sample_wrong),
             $countones(extest_wrong));
    clk_run = 1'b1;
    rx_run = 1'b1;
  endtask
