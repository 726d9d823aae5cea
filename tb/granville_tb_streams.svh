  // test vectors from the reference model
  localparam int INPUT_DEPTH = 1 << 18;
  localparam int BYTE_DEPTH = 1 << 17;
  localparam int FIELD_BYTES = 4 * 207;
  localparam int CHANNEL_BYTES = 4096;
  // each encoder's last 15 decisions leave only when more input follows
  localparam int UNSENT_BYTES = 48;
  localparam real EDGE_NS = 10.0;

  // case files, named from the project root, where the bench runs
  localparam string CASES_DIR = "tests/cases/";

  // a release this near a channel's field sync leaves open where the channel locks, so the
  // bench refuses to judge it
  localparam int RESTART_MARGIN = 48;

  logic [31:0] input_words [INPUT_DEPTH];
  logic [31:0] byte_words [BYTE_DEPTH];
  logic [31:0] mark_words [65];
  logic [63:0] spi_words [257];

  int          input_count = 0;
  int          field_count = 0;
  int          marks [8][8];
  bit          channel_used [8];
  logic [12:0] expected [3][8][CHANNEL_BYTES];
  int          expected_count [3][8];
  int          expected_files = 0;
  logic [7:0]  transmitted [8][CHANNEL_BYTES];
  int          transmitted_count [8];
  int          spi_count = 0;

  // STATUS and BLANKED at the end of the case, when the model gives them, and the case's own
  // figures that follow them
  bit          status_known = 1'b0;
  logic [15:0] expected_status;
  logic [15:0] expected_blanked;
  int          case_figures [$];

  // transport bytes sent over silent segments, or decided before the trellis has left the
  // state that the silence put it in (D turns of every encoder, 48 bytes), are not held to
  // the transmitted data
  int          silent_low = 0;
  int          silent_high = 0;

  // a signal that the chosen path decodes exactly, where an erased byte is a fault
  bit          erasure_fault = 1'b0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    string path;
    int    count;
    base = {CASES_DIR, name};

    path = {base, ".in.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      finish_run();
    end
    $readmemh(path, input_words);
    input_count = int'(input_words[0]);
    if (input_count <= 0 || input_count >= INPUT_DEPTH) begin
      fail($sformatf("%s holds %0d words", path, input_count));
      finish_run();
    end

    path = {base, ".marks.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      finish_run();
    end
    $readmemh(path, mark_words);
    field_count = int'(mark_words[0]) / 8;
    if (field_count < 1 || field_count > 8) begin
      fail($sformatf("%s holds %0d marks", path, mark_words[0]));
      finish_run();
    end
    for (int c = 0; c < 8; c++) begin
      for (int f = 0; f < field_count; f++) begin
        marks[c][f] = (mark_words[1 + c * field_count + f] == 32'hffff_ffff) ? -1
                      : int'(mark_words[1 + c * field_count + f]);
      end
      channel_used[c] = marks[c][0] >= 0;
    end

    for (int s = 0; s < 3; s++) begin
      path = (s == 0) ? {base, ".exp.hex"} : $sformatf("%s.exp%0d.hex", base, s);
      if (!file_exists(path)) begin
        break;
      end
      $readmemh(path, byte_words);
      count = int'(byte_words[0]);
      for (int i = 1; i <= count; i++) begin
        int c;
        c = int'(byte_words[i][10:8]);
        if (expected_count[s][c] < CHANNEL_BYTES) begin
          expected[s][c][expected_count[s][c]] = byte_words[i][12:0];
          expected_count[s][c]++;
        end
      end
      expected_files = s + 1;
    end
    if (expected_files == 0) begin
      fail($sformatf("missing %s.exp.hex", base));
      finish_run();
    end

    path = {base, ".tx.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      finish_run();
    end
    $readmemh(path, byte_words);
    count = int'(byte_words[0]);
    for (int i = 1; i <= count; i++) begin
      int c;
      c = int'(byte_words[i][10:8]);
      if (transmitted_count[c] < CHANNEL_BYTES) begin
        transmitted[c][transmitted_count[c]] = byte_words[i][7:0];
        transmitted_count[c]++;
      end
    end

    if (name == "silent") begin
      silent_low = FIELD_BYTES;
      silent_high = 2 * FIELD_BYTES + 48;
    end

    path = {base, ".spi.hex"};
    if (file_exists(path)) begin
      $readmemh(path, spi_words);
      spi_count = int'(spi_words[0][31:0]);
    end

    path = {base, ".status.hex"};
    if (file_exists(path)) begin
      $readmemh(path, byte_words);
      if (byte_words[0] < 32'd2 || byte_words[0] > 32'd16) begin
        fail($sformatf("%s holds %0d lines", path, byte_words[0]));
        finish_run();
      end
      expected_status = byte_words[1][15:0];
      expected_blanked = byte_words[2][15:0];
      status_known = 1'b1;
      for (int i = 3; i <= int'(byte_words[0]); i++) begin
        case_figures.push_back(int'(byte_words[i][15:0]));
      end
    end

    $display("case %s: %0d words, %0d fields, %0d expected streams, %0d SPI writes",
             name, input_count, field_count, expected_files, spi_count);
    watchdog_ns = input_count * EDGE_NS + 400000.0;
  endtask

  // input bus
  real rx_delay_ns = 3.0;
  int  input_index = 0;
  bit  traffic_go = 1'b0;
  bit  traffic_started = 1'b0;
  bit  traffic_done = 1'b0;
  int  symbols_driven [8];

  task automatic drive_word(logic [15:0] word);
    {rx_valid, rx_field_sync, rx_seg_sync, rx_tag, rx_sym} = word;
  endtask

  // each word is launched rx_delay_ns after an rx_clk edge, word 0 after a rising one
  initial begin : input_drive
    forever begin
      wait (traffic_go);
      @(posedge rx_clk);
      traffic_started = 1'b1;
      while (input_index < input_count) begin
        #(rx_delay_ns);
        drive_word(input_words[input_index + 1][15:0]);
        if (input_words[input_index + 1][15]) begin
          symbols_driven[input_words[input_index + 1][12:10]]++;
        end
        input_index++;
        @(rx_clk);
      end
      #(rx_delay_ns);
      drive_word('0);
      traffic_done = 1'b1;
      wait (!traffic_go);
    end
  end

  // words of the bench's own, after the vectors have ended
  task automatic drive_extra(int words, logic [15:0] word);
    repeat (words) begin
      @(rx_clk);
      #(rx_delay_ns);
      drive_word(word);
    end
    @(rx_clk);
    #(rx_delay_ns);
    drive_word('0);
  endtask

  // expected output streams
  //
  // each channel is compared, in order, with the stream that starts at the field sync where
  // it locks after its latest reset (-1: no byte allowed); a reset cuts the stream at a given
  // time, so that the bytes before it are checked as a prefix
  int      stream_source [8];
  int      stream_pos [8];
  bit      cut_pending [8];
  realtime cut_time [8];
  realtime first_byte_time [8];
  realtime byte_times [$];
  bit      monitor_on = 1'b1;
  int      bytes_seen = 0;


  // clear the tables, which a gate-level run fills at random
  function automatic void streams_clear();
    for (int c = 0; c < 8; c++) begin
      symbols_driven[c] = 0;
      for (int f = 0; f < 8; f++) begin
        marks[c][f] = -1;
      end
      for (int s = 0; s < 3; s++) begin
        expected_count[s][c] = 0;
      end
      channel_used[c] = 1'b0;
      transmitted_count[c] = 0;
      stream_source[c] = -1;
      stream_pos[c] = 0;
      cut_pending[c] = 1'b0;
      cut_time[c] = 0;
      first_byte_time[c] = 0;
    end
  endfunction

  function automatic string byte_text(logic [12:0] value);
    string text;
    text = $sformatf("%02h", value[7:0]);
    if (value[11]) begin
      text = {text, " erased"};
    end
    if (value[12]) begin
      text = {text, " seg_start"};
    end
    return text;
  endfunction

  function automatic string source_name(int source);
    return (source == 0) ? "exp" : $sformatf("exp%0d", source);
  endfunction

  function automatic void byte_seen(logic [12:0] value);
    int          c;
    int          source;
    int          position;
    logic [12:0] want;
    c = int'(value[10:8]);
    bytes_seen++;
    byte_times.push_back($realtime);
    if (cut_pending[c] && $realtime >= cut_time[c]) begin
      cut_pending[c] = 1'b0;
      stream_source[c] = -1;
    end
    source = stream_source[c];
    position = stream_pos[c];
    if (source < 0) begin
      fail($sformatf("channel %0d: byte %s where none may be sent", c, byte_text(value)));
      return;
    end
    if (position >= expected_count[source][c]) begin
      fail($sformatf("channel %0d: extra byte %s after all %0d bytes of %s", c, byte_text(value),
                     position, source_name(source)));
      return;
    end
    want = expected[source][c][position];
    if (value != want) begin
      fail($sformatf("channel %0d byte %0d of %s: expected %s, got %s", c, position, source_name(source),
                     byte_text(want), byte_text(value)));
    end
    position += source * FIELD_BYTES;
    if (value[11] && erasure_fault) begin
      fail($sformatf("channel %0d transport byte %0d erased", c, position));
    end
    if (!value[11] && position < transmitted_count[c] && (position < silent_low || position >= silent_high) && value[7:0] != transmitted[c][position]) begin
      fail($sformatf("channel %0d transport byte %0d: %02h sent unflagged, %02h transmitted", c, position,
                     value[7:0], transmitted[c][position]));
    end
    if (stream_pos[c] == 0) begin
      first_byte_time[c] = $realtime;
    end
    stream_pos[c]++;
  endfunction

  always @(posedge tx_clk) begin
    if (reset_acted && !rst_n && tx_valid) begin
      fail("tx_valid during rst_n");
    end
    if (reset_acted && monitor_on && tx_valid) begin
      byte_seen({tx_seg_start, tx_erasure, tx_tag, tx_data});
    end
  end

  function automatic void streams_cut(realtime at);
    for (int c = 0; c < 8; c++) begin
      cut_pending[c] = 1'b1;
      cut_time[c] = at;
    end
  endfunction

  // as a reset ends, each channel locks at its first field sync not yet on the bus
  function automatic void streams_restart(string reason);
    int    index;
    int    field_index;
    bit    near;
    string text;
    index = traffic_started ? input_index : -100000;
    text = "";
    for (int c = 0; c < 8; c++) begin
      if (stream_source[c] >= 0) begin
        text = {text, $sformatf(" %0d:%0d", c, stream_pos[c])};
      end
      field_index = -1;
      near = 1'b0;
      if (channel_used[c]) begin
        for (int f = field_count - 1; f >= 0; f--) begin
          if (marks[c][f] - index >= RESTART_MARGIN) begin
            field_index = f;
          end
          else if (index - marks[c][f] < RESTART_MARGIN) begin
            near = 1'b1;
          end
        end
      end
      if (near) begin
        fail($sformatf("bench: %s at word %0d is too near a field sync of channel %0d", reason, index, c));
      end
      if (field_index >= expected_files) begin
        fail($sformatf("bench: no expected stream for channel %0d locking at field %0d", c, field_index));
        field_index = -1;
      end
      cut_pending[c] = 1'b0;
      stream_source[c] = field_index;
      stream_pos[c] = 0;
    end
    $display("%s: %s at word %0d, bytes so far per channel%s; channels lock at field sync %0d %0d %0d %0d %0d %0d %0d %0d",
             now_ns(), reason, index, text, stream_source[0], stream_source[1], stream_source[2],
             stream_source[3], stream_source[4], stream_source[5], stream_source[6], stream_source[7]);
  endfunction

  function automatic bit streams_complete();
    for (int c = 0; c < 8; c++) begin
      if (stream_source[c] >= 0 && !cut_pending[c] && stream_pos[c] < expected_count[stream_source[c]][c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait until every channel that is to send has sent at least the given number of bytes
  task automatic wait_streaming(int count);
    bit ready;
    do begin
      ready = 1'b1;
      for (int c = 0; c < 8; c++) begin
        if (stream_source[c] >= 0 && stream_pos[c] < count) begin
          ready = 1'b0;
        end
      end
      if (!ready) begin
        #500;
      end
    end while (!ready);
  endtask

  // end of traffic, missing and extra bytes
  task automatic drain();
    realtime limit;
    wait (traffic_done);
    limit = $realtime + 40000.0;
    while (!streams_complete() && $realtime < limit) begin
      #200;
    end
    #3000;
    for (int c = 0; c < 8; c++) begin
      if (stream_source[c] >= 0 && !cut_pending[c] && stream_pos[c] < expected_count[stream_source[c]][c]) begin
        fail($sformatf("channel %0d: %0d of %0d bytes of %s sent, next expected %s", c, stream_pos[c],
                       expected_count[stream_source[c]][c], source_name(stream_source[c]),
                       byte_text(expected[stream_source[c]][c][stream_pos[c]])));
      end
    end
  endtask

  // earliest and latest word of a field sync over the used channels
  function automatic int first_mark(int field_index);
    int lowest;
    lowest = INPUT_DEPTH;
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c] && marks[c][field_index] < lowest) begin
        lowest = marks[c][field_index];
      end
    end
    return lowest;
  endfunction

  function automatic int last_mark(int field_index);
    int highest;
    highest = -1;
    for (int c = 0; c < 8; c++) begin
      if (channel_used[c] && marks[c][field_index] > highest) begin
        highest = marks[c][field_index];
      end
    end
    return highest;
  endfunction
