module granville_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       rx_clk = 1'b0;
  logic [9:0] rx_sym = '0;
  logic [2:0] rx_tag = '0;
  logic       rx_valid = 1'b0;
  logic       rx_seg_sync = 1'b0;
  logic       rx_field_sync = 1'b0;
  wire        tx_clk;
  wire  [7:0] tx_data;
  wire        tx_erasure;
  wire  [2:0] tx_tag;
  wire        tx_seg_start;
  wire        tx_valid;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       jtag_tck = 1'b0;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b1;
  wire        jtag_tdo;
  logic       jtag_trst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       test_scan_en = 1'b0;
  wire  [7:0] test_so;
  wire        pmon_a;
  wire        pmon_b;

  // weak board pull on tdo, flipped by the TAP driver: a floating tdo follows it, a driven
  // one does not
  logic tdo_pull = 1'b1;
  assign (weak0, weak1) jtag_tdo = tdo_pull;

  granville dut (
    .rx_clk        (rx_clk),
    .rx_sym        (rx_sym),
    .rx_tag        (rx_tag),
    .rx_valid      (rx_valid),
    .rx_seg_sync   (rx_seg_sync),
    .rx_field_sync (rx_field_sync),
    .tx_clk        (tx_clk),
    .tx_data       (tx_data),
    .tx_erasure    (tx_erasure),
    .tx_tag        (tx_tag),
    .tx_seg_start  (tx_seg_start),
    .tx_valid      (tx_valid),
    .clk           (clk),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_so       (test_so),
    .pmon_a        (pmon_a),
    .pmon_b        (pmon_b)
  );

  string test_name = "workload";
  string case_name;

  // core clock
  real    period_ns = 7.299;
  real    clk_high_ns = 3.65;
  bit     clk_run = 1'b1;
  longint clk_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    #1;
    forever begin
      if (!clk_run) wait (clk_run);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // input bus clock, 50 MHz, its phase unrelated to clk
  localparam real RX_HALF_NS = 10.0;
  real rx_phase_ns = 3.3;
  bit  rx_run = 1'b1;

  initial begin
    #(rx_phase_ns);
    forever begin
      if (!rx_run) wait (rx_run);
      rx_clk = 1'b1;
      #(RX_HALF_NS);
      rx_clk = 1'b0;
      #(RX_HALF_NS);
    end
  end

  `include "granville_tb_checks.svh"
  `include "granville_tb_streams.svh"
  `include "granville_tb_spi.svh"
  `include "granville_tb_tap.svh"
  `include "granville_tb_tests.svh"

  // test sequence
  string next_test = "";

  function automatic string case_of(string name);
    case (name)
      "resets", "mbist", "tap": return "resetwork";
      "mbist_fault", "registers": return "";
      default: return name;
    endcase
  endfunction

  task automatic run_test();
    $display("granville_tb: test %s, case %s, clk period %0.3f ns, rx bus change %0.2f ns after each edge",
             test_name, case_name == "" ? "none" : case_name, period_ns, rx_delay_ns);
    if (test_name == "registers")
      watchdog_ns = 1200000.0;
    if (case_name != "")
      load_case(case_name);
    arm_watchdog();

    case (test_name)
      "resets": run_resets();
      "mbist": run_mbist();
      "tap": begin
        run_tap();
        check_boundary_order();
      end
      "mbist_fault": run_mbist_fault();
      "registers": run_registers();
      "workload": run_workload();
      "impulses": run_impulses();
      "burst": run_burst();
      "levelstep": run_levelstep();
      "clean_direct": run_exact(1'b0);
      "clean_comb", "tones": run_exact(1'b1);
      "direct", "switch", "backtoback", "silent", "margins": run_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // a second test (+then=NAME) starts from rst_n and jtag_trst_n with the bench's tables
  // cleared, as a run of its own would
  task automatic bench_restart();
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    traffic_go = 1'b0;
    clk_run = 1'b1;
    test_mode = 1'b0;
    #1000;
    streams_clear();
    expected_files = 0;
    spi_count = 0;
    status_known = 1'b0;
    case_figures.delete();
    read_count = 0;
    silent_low = 0;
    silent_high = 0;
    erasure_fault = 1'b0;
    input_index = 0;
    traffic_started = 1'b0;
    traffic_done = 1'b0;
    byte_times.delete();
    watchdog_ns = 400000.0;
    drive_word('0);
    $display("%s: bench restarted for test %s", now_ns(), next_test);
  endtask

  // run
  initial begin
    // resets fall at time 0, so that asynchronous resets act before any clock edge
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    streams_clear();
    fork
      #(30.0) reset_acted = 1'b1;
    join_none
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("rx_delay_ns=%f", rx_delay_ns));
    case_name = case_of(test_name);
    void'($value$plusargs("case=%s", case_name));
    if (test_name == "resets")
      clk_run = 1'b0;
    run_test();

    if (next_test != "") begin
      bench_restart();
      test_name = next_test;
      case_name = case_of(test_name);
      run_test();
    end
    finish_run();
  end

endmodule
