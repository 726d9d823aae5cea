  // common steps
  task automatic power_up();
    #(97.3);
    rst_n = 1'b1;
    #(120.0);
    jtag_trst_n = 1'b1;
    outputs_checked(1'b1);
  endtask

  task automatic expect_tdo_floating(string when);
    logic low;
    logic high;
    tdo_pull = 1'b0;
    #1;
    low = jtag_tdo;
    tdo_pull = 1'b1;
    #1;
    high = jtag_tdo;
    if (low == high) begin
      fail($sformatf("jtag_tdo driven %s", when));
    end
  endtask

  // lock and path of every channel, and the blanked symbol count, against the model's at the
  // end of the case
  task automatic expect_status();
    logic [15:0] status;
    logic [15:0] blanked;
    logic [7:0]  used;
    for (int c = 0; c < 8; c++) begin
      used[c] = channel_used[c];
    end
    spi_read(REG_STATUS, status);
    $display("STATUS %04h: locked %08b, comb path %08b", status, status[7:0], status[15:8]);
    if (status[7:0] != used) begin
      fail($sformatf("STATUS locked %08b, expected %08b", status[7:0], used));
    end
    if (status_known && status != expected_status) begin
      fail($sformatf("STATUS %04h, model %04h (comb path %08b, expected %08b)", status, expected_status,
                     status[15:8], expected_status[15:8]));
    end
    spi_read(REG_BLANKED, blanked);
    $display("BLANKED %0d", blanked);
    if (status_known && blanked != expected_blanked) begin
      fail($sformatf("BLANKED %0d, model %0d", blanked, expected_blanked));
    end
  endtask

  function automatic int field_words();
    int total;
    int used;
    total = 0;
    used = 0;
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c] && field_count > 1) begin
        total += marks[c][1] - marks[c][0];
        used++;
      end
    end
    return (used > 0) ? total / used : 0;
  endfunction

  // bus words that carry the given number of one channel's symbols
  function automatic int symbol_words(int symbols);
    return symbols * field_words() / 4160;
  endfunction

  task automatic wait_word(int index, string what);
    if (input_index >= index) begin
      fail($sformatf("bench: %s due at word %0d, bus already at word %0d", what, index, input_index));
    end
    wait (input_index >= index);
    $display("%s: %s at word %0d", now_ns(), what, input_index);
  endtask

  // the word between low and high that lies farthest from every field sync
  function automatic int quiet_word(int low, int high);
    int best;
    int best_distance;
    int distance;
    best = low;
    best_distance = -1;
    for (int index = low; index <= high; index += 4) begin
      distance = INPUT_DEPTH;
      for (int c = 0; c < 8; c++) begin
        for (int f = 0; f < field_count; f++) begin
          if (channel_used[c] && (marks[c][f] - index) < distance && (index - marks[c][f]) < distance) begin
            distance = (marks[c][f] > index) ? marks[c][f] - index : index - marks[c][f];
          end
        end
      end
      if (distance > best_distance) begin
        best = index;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // MBIST through the TAP
  localparam longint MBIST_CYCLES = 2 * 10 * 256 + 180;

  task automatic mbist_run(output logic [15:0] status, output longint cycles);
    longint      started;
    longint      busy_cycles;
    logic [15:0] again;
    int          polls;
    bit          idle;
    mbist_level(1'b1);
    started = update_dr_cycles;
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    idle = 1'b0;
    busy_cycles = 0;
    do begin
      mbist_status(status);
      polls++;
      if (status[2]) begin
        fail($sformatf("MBIST start under soft reset refused, status %s", status_text(status)));
      end
      if (!status[0] && !status[1] && polls >= 2) begin
        idle = 1'b1;
      end
      if (!status[0]) begin
        busy_cycles = capture_dr_cycles - started;
      end
    end while (!status[0] && polls < 100);
    if (idle) begin
      fail("MBIST_STATUS showed neither busy nor done during a run");
    end
    if (!status[0]) begin
      fail($sformatf("MBIST run not done after %0d polls, status %s", polls, status_text(status)));
    end

    // from the Update-DR edge that raises the start level to the Capture-DR edge that first
    // sees done: an upper bound, by both synchronisers and up to one poll
    cycles = capture_dr_cycles - started;
    $display("%s: MBIST done after at most %0d clk cycles, status %s", now_ns(), cycles, status_text(status));

    // 2 x 10 x 256 operations, with 180 cycles for set-up and the two synchronisers: a read
    // that still finds the run going later than that means extra operations
    if (busy_cycles > MBIST_CYCLES) begin
      fail($sformatf("MBIST still running %0d clk cycles after its start, expected %0d at most", busy_cycles,
                     MBIST_CYCLES));
    end

    // done must not rise before the fail flags are final
    mbist_status(again);
    if (again != status) begin
      fail($sformatf("MBIST_STATUS %04h when done first read, then %04h", status, again));
    end
  endtask

  task automatic mbist_pass();
    logic [15:0] status;
    longint      cycles;
    mbist_run(status, cycles);
    if (status != 16'h0009) begin
      fail($sformatf("MBIST run under soft reset: status %s, expected done and pass", status_text(status)));
    end
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= 20000) begin
      fail($sformatf("MBIST took %0d cycles", cycles));
    end
  endtask

  task automatic mbist_expect_idle(logic [15:0] want, string when);
    logic [15:0] status;
    tap_instruction(IR_MBIST_STATUS);
    repeat (4) begin
      mbist_status(status);
      if (status != want) begin
        fail($sformatf("MBIST_STATUS %s %s, expected %04h", when, status_text(status), want));
      end
      #2000;
    end
  endtask

  task automatic mbist_refused();
    logic [15:0] status;
    mbist_level(1'b1);
    tap_instruction(IR_MBIST_STATUS);
    repeat (3) begin
      mbist_status(status);
      if (status[1] || status[0]) begin
        fail($sformatf("MBIST start while decoding: status %s", status_text(status)));
      end
    end
    if (status != 16'h0004) begin
      fail($sformatf("MBIST start while decoding: status %s, expected refused", status_text(status)));
    end
    mbist_level(1'b0);
  endtask

  // registers
  task automatic check_registers();
    logic [15:0] unused;
    spi_expect(REG_ID, 16'h5653, "after reset");
    spi_expect(REG_CONTROL, 16'h0000, "after reset");
    spi_expect(REG_PATH_MODE, 16'h0000, "after reset");
    spi_expect(REG_BLANK_FACTOR, 16'h000C, "after reset");
    spi_expect(REG_BLANK_FLOOR, 16'h00A0, "after reset");
    spi_expect(REG_BLANK_MEAN, 16'h0040, "after reset");
    spi_expect(REG_STATUS, 16'h0000, "after reset");
    spi_expect(REG_FIFO_DROPS, 16'h0000, "after reset");
    spi_expect(REG_OUT_DROPS, 16'h0000, "after reset");
    spi_expect(REG_BLANKED, 16'h0000, "after reset");
    spi_expect(7'h0A, 16'h0000, "unused");
    spi_expect(7'h3F, 16'h0000, "unused");
    spi_expect(7'h7F, 16'h0000, "unused");

    // read and write
    spi_write(REG_CONTROL, 16'hFFFF);
    spi_expect(REG_CONTROL, 16'h0001, "after writing ffff");
    spi_write(REG_CONTROL, 16'h0000);
    spi_expect(REG_CONTROL, 16'h0000, "after writing 0000");
    spi_write(REG_PATH_MODE, 16'hA5C3);
    spi_expect(REG_PATH_MODE, 16'hA5C3, "after writing a5c3");
    spi_write(REG_PATH_MODE, 16'h5A3C);
    spi_expect(REG_PATH_MODE, 16'h5A3C, "after writing 5a3c");
    spi_write(REG_PATH_MODE, 16'h0000);
    spi_write(REG_BLANK_FACTOR, 16'hFFFF);
    spi_expect(REG_BLANK_FACTOR, 16'h000F, "after writing ffff");
    spi_write(REG_BLANK_FACTOR, 16'h0005);
    spi_expect(REG_BLANK_FACTOR, 16'h0005, "after writing 0005");
    spi_write(REG_BLANK_FLOOR, 16'hFFFF);
    spi_expect(REG_BLANK_FLOOR, 16'h01FF, "after writing ffff");
    spi_write(REG_BLANK_FLOOR, 16'h0123);
    spi_expect(REG_BLANK_FLOOR, 16'h0123, "after writing 0123");
    spi_write(REG_BLANK_MEAN, 16'hFFFF);
    spi_expect(REG_BLANK_MEAN, 16'h01FF, "after writing ffff");
    spi_write(REG_BLANK_MEAN, 16'h0155);
    spi_expect(REG_BLANK_MEAN, 16'h0155, "after writing 0155");

    // read-only and unused addresses ignore writes
    spi_write(REG_ID, 16'h0000);
    spi_expect(REG_ID, 16'h5653, "after a write");
    spi_write(REG_STATUS, 16'hFFFF);
    spi_expect(REG_STATUS, 16'h0000, "after a write");
    spi_write(7'h0A, 16'hFFFF);
    spi_expect(7'h0A, 16'h0000, "after a write");
    spi_write(REG_FIFO_DROPS, 16'hFFFF);
    spi_expect(REG_FIFO_DROPS, 16'h0000, "after a write");

    // frames that end early are ignored
    spi_frame(1'b0, REG_BLANK_FLOOR, 16'h0077, 23, 1'b0, unused);
    spi_frame(1'b0, REG_BLANK_FLOOR, 16'h0077, 9, 1'b0, unused);
    spi_expect(REG_BLANK_FLOOR, 16'h0123, "after frames that ended early");

    // back to the reset values
    spi_write(REG_BLANK_FACTOR, 16'h000C);
    spi_write(REG_BLANK_FLOOR, 16'h00A0);
    spi_write(REG_BLANK_MEAN, 16'h0040);
    spi_expect(REG_BLANK_FACTOR, 16'h000C, "restored");
    spi_expect(REG_BLANK_FLOOR, 16'h00A0, "restored");
    spi_expect(REG_BLANK_MEAN, 16'h0040, "restored");
  endtask

  // runs
  task automatic run_stream();
    power_up();
    streams_restart("power-up");
    apply_spi_vectors();
    traffic_go = 1'b1;
    drain();
    expect_no_drops();
    expect_status();
  endtask

  // throughput at the output bus, in symbols per microsecond
  //
  // the window is one input field period (mean words between a channel's field syncs, 10 ns
  // a word) from the first byte of the last channel to start, so that it holds one field sync
  // segment of every channel; a byte is 4 data symbols, scaled by 832 / 828 for segment sync
  // and (4 + 1) / 4 for the field sync segment, which carry no byte:
  //   msym_per_s = bytes * 4 * (832 / 828) * (5 / 4) / window_us
  task automatic report_throughput();
    realtime start;
    realtime stop;
    realtime last;
    real     window_us;
    real     decoded;
    real     offered;
    int      count;
    int      used;
    start = 0;
    used = 0;
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c]) begin
        used++;
        if (first_byte_time[c] > start) begin
          start = first_byte_time[c];
        end
      end
    end
    stop = start + field_words() * EDGE_NS;
    last = (byte_times.size() > 0) ? byte_times[byte_times.size() - 1] : 0;
    if (field_words() == 0 || stop > last) begin
      fail("bench: throughput window runs past the last byte");
    end
    count = 0;
    foreach (byte_times[i]) begin
      if (byte_times[i] >= start && byte_times[i] < stop) begin
        count++;
      end
    end
    window_us = (stop - start) / 1000.0;
    decoded = count * 4.0 * (832.0 / 828.0) * (5.0 / 4.0) / window_us;
    offered = used * 4160.0 / window_us;
    $display("throughput: %0d bytes from %0.0f ns to %0.0f ns, input %0.2f symbols per us", count, start,
             stop, offered);
    $display("FIGURE msym_per_s %0.2f", decoded);
    $display("FIGURE steady_start_ns %0.0f", start);
    $display("FIGURE steady_end_ns %0.0f", stop);
    if (decoded < 0.99 * offered) begin
      fail($sformatf("decoded %0.2f symbols per us against %0.2f offered", decoded, offered));
    end
  endtask

  task automatic run_workload();
    run_stream();
    report_throughput();
  endtask

  // impulses, then BLANKED cleared by a write
  task automatic run_impulses();
    logic [15:0] value;
    run_stream();
    spi_read(REG_BLANKED, value);
    $display("BLANKED %0d", value);
    if (value == 0) begin
      fail("BLANKED is 0 after the impulses");
    end
    spi_write(REG_BLANKED, 16'h0000);
    spi_expect(REG_BLANKED, 16'h0000, "after a write");
  endtask

  // full-scale bursts, the first two reads of BLANKED taken around the burst and its probe on
  // channel 0. The figures are the count between those reads, the burst length, the
  // thresholds at the burst's first symbol and at the probe, and the probe's magnitude
  task automatic run_burst();
    run_stream();
    if (read_count < 2 || case_figures.size() < 5) begin
      fail("bench: the burst case needs two BLANKED reads and five figures");
      return;
    end
    $display("burst: BLANKED rose by %0d over the %0d-symbol burst and its probe (model %0d)",
             read_values[1] - read_values[0], case_figures[1], case_figures[0]);
    $display("burst: threshold %0d at the burst, %0d at the probe of %0d", case_figures[2], case_figures[3],
             case_figures[4]);
    $display("FIGURE burst_blanked %0d", read_values[1] - read_values[0]);
  endtask

  function automatic string path_name(logic comb);
    if (comb) begin
      return "comb";
    end
    return "direct";
  endfunction

  // bus word that carries a channel's given symbol after the start of its first field sync
  function automatic int word_after_mark(int c, int symbols);
    int count;
    count = 0;
    for (int index = marks[c][0]; index < input_count; index++) begin
      if (input_words[index + 1][15] && input_words[index + 1][12:10] == 3'(c)) begin
        if (count == symbols) begin
          return index;
        end
        count++;
      end
    end
    return input_count;
  endfunction

  // a signal that the path decodes without error. Every channel must be on that path in its
  // first data segment whatever the model says, erase nothing, and send every transport byte
  // as transmitted except the last 48
  task automatic run_exact(logic comb);
    logic [15:0] status;
    int          path_word;
    int          word;
    erasure_fault = 1'b1;
    power_up();
    streams_restart("power-up");
    apply_spi_vectors();
    traffic_go = 1'b1;

    // path 16 symbols into the first data segment
    path_word = 0;
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c]) begin
        word = word_after_mark(c, 832 + 16);
        path_word = (word > path_word) ? word : path_word;
      end
    end
    wait_word(path_word, "path check");
    spi_read(REG_STATUS, status);
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c] && status[8 + c] != comb) begin
        fail($sformatf("channel %0d on the %s path in its first data segment, expected %s", c,
                       path_name(status[8 + c]), path_name(comb)));
      end
    end

    drain();
    expect_no_drops();
    expect_status();

    // bytes sent against bytes transmitted
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c]) begin
        $display("channel %0d: %0d of %0d transmitted bytes sent", c, stream_pos[c], transmitted_count[c]);
        if (stream_source[c] != 0 || transmitted_count[c] <= UNSENT_BYTES
            || stream_pos[c] != transmitted_count[c] - UNSENT_BYTES) begin
          fail($sformatf("channel %0d: %0d bytes sent, %0d transmitted", c, stream_pos[c], transmitted_count[c]));
        end
      end
    end
  endtask

  // a level step by four on one channel, and a burst over the whole comparison window of
  // another. The figures are the stepped channel, the step's symbol in its stream, the symbols
  // from the step to the first from which the threshold stays above 448, to the first above 448
  // and through the step's last blank, and the burst's channel. BLANKED must rise for the last
  // time between the two reads around that blank, and stay flat to a read past the first figure
  task automatic run_levelstep();
    int          tag;
    int          step;
    int          above;
    int          first;
    int          length;
    int          burst_tag;
    int          rise;
    logic [15:0] status;
    run_stream();
    if (read_count < 3 || case_figures.size() < 6) begin
      fail("bench: the level step case needs BLANKED reads and six figures");
      return;
    end
    tag = case_figures[0];
    step = case_figures[1];
    above = case_figures[2];
    first = case_figures[3];
    length = case_figures[4];
    burst_tag = case_figures[5];
    rise = 0;
    for (int r = 1; r < read_count; r++) begin
      if (read_values[r] != read_values[r - 1]) begin
        rise = r;
      end
    end
    $display("level step: channel %0d, BLANKED %0d at symbol %0d after the step, %0d at symbol %0d, held to symbol %0d",
             tag, read_values[0], read_symbols[0][tag] - step, read_values[rise], read_symbols[rise][tag] - step,
             read_symbols[read_count - 1][tag] - step);
    $display("level step: model threshold above 448 from symbol %0d after the step (first at %0d), last blank at symbol %0d",
             above, first, length - 1);
    $display("FIGURE levelstep_symbols %0d", above);
    if (rise == 0 || read_symbols[rise - 1][tag] >= step + length || read_symbols[rise][tag] < step + length
        || read_symbols[read_count - 1][tag] < step + above) begin
      fail($sformatf("level step: BLANKED last rose between symbols %0d and %0d after the step, held to symbol %0d, model blank at %0d and threshold above 448 from %0d",
                     read_symbols[rise > 0 ? rise - 1 : 0][tag] - step, read_symbols[rise][tag] - step,
                     read_symbols[read_count - 1][tag] - step, length - 1, above));
    end

    // both comparator sums stay zero, so the automatic choice is direct
    spi_read(REG_STATUS, status);
    $display("whole-window burst: channel %0d on the %s path, model %s", burst_tag, path_name(status[8 + burst_tag]),
             path_name(expected_status[8 + burst_tag]));
    if (status[8 + burst_tag] != expected_status[8 + burst_tag]) begin
      fail($sformatf("whole-window burst: channel %0d path %0d, model %0d", burst_tag, status[8 + burst_tag],
                     expected_status[8 + burst_tag]));
    end
  endtask

  // rst_n in mid-traffic, released just before an rx_clk edge that captures a valid word, with
  // an SPI write that starts in the reset and must be ignored
  task automatic rst_n_pulse();
    logic [15:0] status;
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status != 16'h0009) begin
      fail($sformatf("MBIST_STATUS before rst_n %s, expected the earlier run's done and pass", status_text(status)));
    end

    // the first reads cross the synchronisers while done and pass fall, and never show pass
    // without done
    rst_n = 1'b0;
    streams_cut($realtime + 0.1);
    repeat (3) begin
      mbist_status(status);
    end
    if (status != 16'h0010) begin
      fail($sformatf("MBIST_STATUS in rst_n %s, expected clk reset alone", status_text(status)));
    end
    fork
      spi_write(REG_PATH_MODE, 16'h5555);
    join_none
    #1000;
    do begin
      @(posedge rx_clk);
      #(2.0 * RX_HALF_NS - 1.0);
    end while (!input_words[input_index][15]);
    rst_n = 1'b1;
    streams_restart("rst_n released");
    outputs_checked(1'b1);
    wait (!spi_busy);
    spi_expect(REG_PATH_MODE, 16'h0000, "after a frame that began in rst_n");
  endtask

  task automatic run_resets();
    int clk_word;
    int soft_word;
    int reset_word;

    // rx_clk and traffic run while clk is held stopped
    traffic_go = 1'b1;
    #(397.1);
    rst_n = 1'b1;
    #(120.0);
    jtag_trst_n = 1'b1;
    tap_idle();
    clk_word = first_mark(0) - 2 * RESTART_MARGIN;
    clk_word = quiet_word(150, (clk_word > 150) ? clk_word : 700);
    wait_word(clk_word, "clk starts");
    clk_run = 1'b1;
    streams_restart("clk started");
    outputs_checked(1'b1);
    #2000;
    expect_no_drops();

    // soft reset, and an MBIST run under it whose start level stays high
    soft_word = last_mark(0) + symbol_words(1400);
    wait_word(soft_word, "soft reset");
    soft_reset_set();
    mbist_pass();
    soft_reset_clear();
    spi_expect(REG_CONTROL, 16'h0000, "after the soft reset");

    // rst_n after that run, with no second run
    reset_word = last_mark(1) + symbol_words(1400);
    wait_word(reset_word, "rst_n");
    rst_n_pulse();
    mbist_expect_idle(16'h0000, "after rst_n");

    drain();
    expect_no_drops();
    expect_status();
  endtask

  task automatic run_mbist();
    int word;

    power_up();
    tap_idle();
    streams_restart("power-up");
    traffic_go = 1'b1;

    // a start while decoding is refused and leaves the macros alone
    word = last_mark(0) + symbol_words(1400);
    wait_word(word, "MBIST start while decoding");
    mbist_refused();

    // run A under soft reset, then Test-Logic-Reset with its start level high
    soft_reset_set();
    mbist_pass();
    soft_reset_clear();
    word = last_mark(1) + symbol_words(1400);
    wait_word(word, "Test-Logic-Reset");
    tap_reset_tms();
    expect_idcode("after Test-Logic-Reset");
    mbist_expect_idle(16'h0009, "after Test-Logic-Reset");

    // run B, then jtag_trst_n with its start level high
    word = last_mark(1) + symbol_words(1900);
    wait_word(word, "second soft reset");
    soft_reset_set();
    mbist_pass();
    soft_reset_clear();
    word = last_mark(2) + symbol_words(1400);
    wait_word(word, "jtag_trst_n");
    tap_trst_pulse();
    expect_idcode("after jtag_trst_n");
    mbist_expect_idle(16'h0009, "after jtag_trst_n");

    drain();
    expect_no_drops();
    expect_status();
  endtask

  // output pins under EXTEST, which hold their update stage through later TCK cycles
  task automatic expect_extest_pins(logic [BOUNDARY_LENGTH-1:0] want, string when);
    logic [BOUNDARY_LENGTH-1:0] wrong;
    for (int idle = 0; idle < 3; idle++) begin
      if (idle > 0) begin
        tap_idle();
      end
      #1;
      wrong = (boundary_pins ^ want) & {16'hFFFF, 22'h0};
      if (wrong != '0) begin
        fail($sformatf("EXTEST %s, %0d TCK cycles in Run-Test/Idle: pins %010h, bits %010h differ", when, idle,
                       boundary_pins, wrong));
      end
    end
  endtask

  // scans through Pause and Exit2, and Capture straight to Exit1
  task automatic check_tap_pauses();
    logic [63:0] value;
    int          shifted;

    // IDCODE in two halves, held in Pause-DR between them and after them
    tap_instruction(IR_IDCODE);
    tap_script("100 0000000000000001 001 0 0000000000000001 0110", "", value, shifted);
    if (shifted != 32 || value[31:0] != IDCODE) begin
      fail($sformatf("IDCODE read across Pause-DR: %0d bits, %08h", shifted, value[31:0]));
    end

    // IDCODE loaded in two halves across Pause-IR, from BYPASS
    tap_instruction(IR_BYPASS);
    tap_script("1100 01 001 0 01 0110", "1111 10 111 1 00 1111", value, shifted);
    if (shifted != 4 || value[3:0] != 4'b0001) begin
      fail($sformatf("IR scan across Pause-IR: %0d bits, captured %b", shifted, value[3:0]));
    end
    expect_idcode("after an IR scan across Pause-IR");

    // an IR scan that shifts nothing updates the captured 0001, which is IDCODE
    tap_instruction(IR_BYPASS);
    tap_script("110110", "", value, shifted);
    expect_idcode("after an IR scan with no Shift-IR");

    // a DR scan that shifts nothing leaves BYPASS selected
    tap_instruction(IR_BYPASS);
    tap_script("10110", "", value, shifted);
    tap_dr(16, 64'h6D2C, value);
    if (value[15:0] != {16'h6D2C << 1}) begin
      fail($sformatf("BYPASS after a DR scan with no Shift-DR shifted 6D2C out as %04h", value[15:0]));
    end
  endtask

  task automatic run_tap();
    logic [63:0]                value;
    logic [BOUNDARY_LENGTH-1:0] preload;
    logic [BOUNDARY_LENGTH-1:0] update;
    logic [BOUNDARY_LENGTH-1:0] wrong;
    int                         word;

    // TAP held in jtag_trst_n from power-up, a pattern with valid low on the idle bus
    drive_word(16'h46A5);
    #50;
    expect_tdo_floating("with jtag_trst_n low at power-up");
    power_up();
    tap_idle();
    expect_idcode("after jtag_trst_n at power-up");

    // bypass, and an unused code that selects it
    tap_instruction(IR_BYPASS);
    tap_dr(16, 64'hB38E, value);
    if (value[15:0] != {16'hB38E << 1}) begin
      fail($sformatf("BYPASS shifted B38E out as %04h", value[15:0]));
    end
    tap_instruction(4'b0101);
    tap_dr(16, 64'h4C71, value);
    if (value[15:0] != {16'h4C71 << 1}) begin
      fail($sformatf("code 0101 shifted 4C71 out as %04h", value[15:0]));
    end
    check_tap_pauses();

    // SAMPLE captures the pins; PRELOAD loads the output pattern for EXTEST
    preload = '0;
    preload[22] = 1'b1;
    preload[30:23] = 8'hA5;
    preload[31] = 1'b1;
    preload[34:32] = 3'b010;
    preload[35] = 1'b0;
    preload[36] = 1'b1;
    preload[37] = 1'b1;
    tap_instruction(IR_SAMPLE);
    tap_dr(BOUNDARY_LENGTH, 64'(preload), value);
    wrong = (value[BOUNDARY_LENGTH-1:0] ^ capture_pins) & ~capture_unstable;
    if (wrong != '0) begin
      fail($sformatf("SAMPLE captured %010h, pins %010h, bits %010h differ", value[BOUNDARY_LENGTH-1:0],
                     capture_pins, wrong));
    end
    if (tx_valid || spi_miso) begin
      fail("outputs follow the boundary register under SAMPLE");
    end

    // EXTEST drives the outputs from the update stage and captures the inputs
    monitor_on = 1'b0;
    outputs_checked(1'b0);
    tap_instruction(IR_EXTEST);
    extest_watch = 1'b1;
    expect_extest_pins(preload, "after PRELOAD");
    drive_word(16'h295A);
    update = ~preload;
    tap_dr(BOUNDARY_LENGTH, 64'(update), value);
    wrong = (value[BOUNDARY_LENGTH-1:0] ^ capture_pins) & ~capture_unstable & {16'h0, 22'h3F_FFFF};
    if (wrong != '0) begin
      fail($sformatf("EXTEST captured inputs %06h, pins %06h", value[21:0], capture_pins[21:0]));
    end
    expect_extest_pins(update, "after an update");

    // back to the core
    extest_watch = 1'b0;
    tap_instruction(IR_IDCODE);
    repeat (8) @(posedge clk);
    if (tx_valid || spi_miso) begin
      fail("outputs still held after EXTEST");
    end
    drive_word('0);
    monitor_on = 1'b1;
    outputs_checked(1'b1);

    streams_restart("power-up");
    traffic_go = 1'b1;

    // jtag_trst_n in mid-traffic, the TAP used on the first TCK edge after it
    word = last_mark(0) + symbol_words(1400);
    wait_word(word, "jtag_trst_n");
    tap_instruction(IR_BYPASS);
    jtag_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #100;
    expect_tdo_floating("while jtag_trst_n is low");
    jtag_trst_n = 1'b1;
    tap_idle();
    expect_idcode("after jtag_trst_n in traffic");

    // Test-Logic-Reset in mid-traffic
    word = last_mark(1) + symbol_words(1400);
    wait_word(word, "Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    tap_reset_tms();
    expect_idcode("after Test-Logic-Reset in traffic");

    drain();
    expect_no_drops();
    expect_status();
  endtask

  // registers, and the drop counter with the input FIFO filled while clk is stopped
  task automatic run_registers();
    logic [15:0] value;
    power_up();
    check_registers();

    outputs_checked(1'b0);
    @(negedge clk);
    clk_run = 1'b0;
    drive_extra(200, 16'h8000);
    clk_run = 1'b1;
    #1000;
    outputs_checked(1'b1);
    spi_read(REG_FIFO_DROPS, value);
    $display("FIFO_DROPS %0d after 200 words with clk stopped", value);
    if (value < 150 || value > 200) begin
      fail($sformatf("FIFO_DROPS %0d after 200 words into a stopped FIFO of 8 pairs", value));
    end
    spi_write(REG_FIFO_DROPS, 16'h0000);
    spi_expect(REG_FIFO_DROPS, 16'h0000, "after a write");
    spi_write(REG_OUT_DROPS, 16'h0000);
    spi_expect(REG_OUT_DROPS, 16'h0000, "after a write");

    check_drop_saturation();
    check_blank_clamp();
    check_blank_saturation();
    check_test_mode_reset();
  endtask

  // words into the input FIFO while clk is stopped, counted in FIFO_DROPS once clk runs
  task automatic stopped_clk_words(int words);
    outputs_checked(1'b0);
    @(negedge clk);
    clk_run = 1'b0;
    drive_extra(words, 16'h9C00);
    clk_run = 1'b1;
    #1000;
    outputs_checked(1'b1);
  endtask

  // FIFO_DROPS saturates over two stops of clk, each within the 65,535 words that one stop
  // may count
  task automatic check_drop_saturation();
    logic [15:0] value;
    stopped_clk_words(40000);
    spi_read(REG_FIFO_DROPS, value);
    $display("FIFO_DROPS %0d after 40000 words with clk stopped", value);
    if (value < 40000 - 16 || value > 40000) begin
      fail($sformatf("FIFO_DROPS %0d after 40000 words into a stopped FIFO of 8 pairs", value));
    end
    stopped_clk_words(26000);
    spi_expect(REG_FIFO_DROPS, 16'hFFFF, "after 66000 words in two stops of clk");
    spi_write(REG_FIFO_DROPS, 16'h0000);
    spi_expect(REG_FIFO_DROPS, 16'h0000, "after a write to the saturated count");
  endtask

  // channel 3 locks on a field sync segment of zeros, and one symbol of -512 in its first data
  // segment counts as blanked. Its magnitude is 511, and the threshold is 192 at most
  task automatic check_blank_clamp();
    logic [15:0] word;
    for (int index = 0; index < 832 + 64; index++) begin
      word = 16'h8C00;
      if (index == 0) begin
        word |= 16'h6000;
      end
      if (index == 832) begin
        word |= 16'h2000;
      end
      if (index == 832 + 20) begin
        word |= 16'h0200;
      end
      @(rx_clk);
      #(rx_delay_ns);
      drive_word(word);
    end
    @(rx_clk);
    #(rx_delay_ns);
    drive_word('0);
    #2000;

    // zeros put the comb sum near 250 x 1600 and the direct sum at 499 x 400, so the
    // automatic choice stays direct
    spi_expect(REG_STATUS, 16'h0008, "with channel 3 locked on zeros");
    spi_expect(REG_BLANKED, 16'h0001, "after one symbol of -512");
  endtask

  // the mean saturates at 16383. BLANK_MEAN 511 puts the mean 31 units below that after a soft
  // reset, and with factor and floor 0 every word of channel 3's field sync segment is blanked.
  // Factor 15 is written inside that segment, so the saturated mean sets the threshold at 1916
  // and no symbol of 200 in the data segment that follows is blanked. A mean that wrapped would
  // have climbed back to about 800 by then, which blanks them
  task automatic check_blank_saturation();
    logic [15:0] word;
    logic [15:0] status;
    spi_write(REG_BLANK_MEAN, 16'h01FF);
    spi_write(REG_BLANK_FACTOR, 16'h0000);
    spi_write(REG_BLANK_FLOOR, 16'h0000);
    spi_write(REG_CONTROL, 16'h0001);
    spi_write(REG_CONTROL, 16'h0000);
    spi_write(REG_BLANKED, 16'h0000);
    for (int index = 0; index < 832 + 64; index++) begin
      word = 16'h8C00 | 16'h00C8;
      if (index == 0) begin
        word |= 16'h6000;
      end
      if (index == 832) begin
        word |= 16'h2000;
      end
      if (index == 100) begin
        fork
          spi_write(REG_BLANK_FACTOR, 16'h000F);
        join_none
      end
      @(rx_clk);
      #(rx_delay_ns);
      drive_word(word);
    end
    @(rx_clk);
    #(rx_delay_ns);
    drive_word('0);
    #2000;
    spi_read(REG_STATUS, status);
    if (status[7:0] != 8'h08) begin
      fail($sformatf("STATUS %04h with channel 3 locked after the soft reset", status));
    end
    spi_expect(REG_BLANKED, 16'h0000, "after symbols of 200 at factor 15 with the mean saturated");
    spi_write(REG_BLANK_MEAN, 16'h0040);
    spi_write(REG_BLANK_FACTOR, 16'h000C);
    spi_write(REG_BLANK_FLOOR, 16'h00A0);
  endtask

  // in test_mode rst_n reaches every domain straight, but the input FIFO's write side still
  // waits for the ready level to cross its synchroniser. A field sync word captured on the
  // falling edge just after a short rst_n pulse must be dropped, and one held for 16 edges
  // accepted
  task automatic check_test_mode_reset();
    test_mode = 1'b1;
    #100;
    @(posedge rx_clk);
    #(rx_delay_ns);
    drive_word(16'hE400);
    #1.0;
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    @(negedge rx_clk);
    #(rx_delay_ns);
    drive_word('0);
    outputs_checked(1'b1);
    #2000;
    spi_expect(REG_STATUS, 16'h0000, "after a field sync word on the first rx_clk edge after rst_n in test_mode");

    drive_extra(16, 16'hF400);
    #2000;
    spi_expect(REG_STATUS, 16'h0020, "after a field sync word held for 16 rx_clk edges in test_mode");
    test_mode = 1'b0;
    #100;
  endtask

  // MBIST with a fault from the SRAM model (+sram_fault), +fail_flag naming the
  // MBIST_STATUS bit of its macro. A run reads every word 10 times, so a fault after 19 good
  // reads leaves the first run clean and fails the last compare of the second
  task automatic run_mbist_fault();
    logic [15:0] status;
    longint      cycles;
    int          flag;
    flag = -1;
    void'($value$plusargs("fail_flag=%d", flag));
    if (flag < 5 || flag > 15) begin
      fail("bench: +fail_flag=5..15 is needed");
    end
    power_up();
    tap_idle();

    // clean run, then rst_n, which must clear done and pass
    soft_reset_set();
    mbist_pass();
    mbist_level(1'b0);
    tap_instruction(IR_MBIST_STATUS);
    rst_n = 1'b0;
    repeat (3) begin
      mbist_status(status);
    end
    if (status != 16'h0010) begin
      fail($sformatf("MBIST_STATUS in rst_n after a clean run %s, expected clk reset alone", status_text(status)));
    end
    rst_n = 1'b1;
    outputs_checked(1'b1);

    // the faulty run
    soft_reset_set();
    mbist_run(status, cycles);
    if (status[3:0] != 4'b0001 || status[15:5] != (11'd1 << (flag - 5))) begin
      fail($sformatf("MBIST with a fault in macro flag %0d: status %s", flag, status_text(status)));
    end
    soft_reset_clear();
  endtask
