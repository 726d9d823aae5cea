  // errors and end of run
  int errors = 0;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL at %s: %s", now_ns(), message);
    end
  endfunction

  // give up early on a broken design, to save the time of the other runs
  always @(errors) begin
    if (errors >= 200) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  real     watchdog_ns = 400000.0;
  realtime watchdog_end = 0;
  bit      watchdog_armed = 1'b0;

  // a second test in the run moves the deadline on
  task automatic arm_watchdog();
    watchdog_end = $realtime + watchdog_ns;
    if (!watchdog_armed) begin
      watchdog_armed = 1'b1;
      fork
        begin
          while ($realtime < watchdog_end) begin
            #(watchdog_end - $realtime);
          end
          fail($sformatf("watchdog: test still going after %0.0f ns", watchdog_ns));
          finish_run();
        end
      join_none
    end
  endtask

  // output bus at the pins, judged once rst_n has had time to act
  bit      reset_acted = 1'b0;
  bit      pins_checked = 1'b0;
  bit      tx_clk_expected = 1'b0;
  realtime tx_rise_time = 0;
  realtime tx_change_time = 0;
  bit      tx_rise_seen = 1'b0;
  bit      tx_change_seen = 1'b0;
  realtime tx_clk_toggle_time = 0;

  wire [13:0] tx_pins = {tx_valid, tx_seg_start, tx_erasure, tx_tag, tx_data};

  // the outputs change 1.5 clk periods ahead of the tx_clk rise that samples them and hold
  // for a whole tx_clk period, so a change within 0.5 period after a rise or 1.5 periods
  // before one is a fault
  initial begin
    forever begin
      @(tx_pins);
      if (pins_checked && tx_rise_seen && ($realtime - tx_rise_time) < 0.5 * period_ns - 0.01) begin
        fail($sformatf("tx outputs changed %0.3f ns after a tx_clk rise", $realtime - tx_rise_time));
      end
      tx_change_time = $realtime;
      tx_change_seen = 1'b1;
    end
  end

  always @(posedge tx_clk) begin
    if (pins_checked && tx_change_seen && ($realtime - tx_change_time) < 1.5 * period_ns - 0.01) begin
      fail($sformatf("tx outputs changed %0.3f ns before a tx_clk rise", $realtime - tx_change_time));
    end
    if (pins_checked && tx_clk_expected && tx_rise_seen
        && ($realtime - tx_rise_time) < 3.0 * period_ns
        && (($realtime - tx_rise_time) < 2.0 * period_ns - 0.01
            || ($realtime - tx_rise_time) > 2.0 * period_ns + 0.01)) begin
      fail($sformatf("tx_clk period %0.3f ns", $realtime - tx_rise_time));
    end
    if (reset_acted && !rst_n) begin
      fail("tx_clk rises while rst_n is low");
    end
    tx_rise_time = $realtime;
    tx_rise_seen = 1'b1;
  end

  always @(posedge tx_clk or negedge tx_clk) tx_clk_toggle_time = $realtime;

  always @(negedge clk) begin
    if (pins_checked && !tx_valid && tx_pins[12:0] != '0) begin
      fail($sformatf("tx outputs %h while tx_valid is 0", tx_pins[12:0]));
    end
    if (reset_acted && !test_mode && test_so != '0) begin
      fail($sformatf("test_so %h outside test_mode", test_so));
    end
    if (tx_clk_expected && ($realtime - tx_clk_toggle_time) > 2.5 * period_ns) begin
      fail("tx_clk stopped while clk runs");
      tx_clk_expected = 1'b0;
    end
  end

  // output checks on and off
  always @(negedge rst_n) begin
    pins_checked = 1'b0;
    tx_clk_expected = 1'b0;
    tx_rise_seen = 1'b0;
    tx_change_seen = 1'b0;
  end

  task automatic outputs_checked(bit on);
    if (on) begin
      repeat (8) @(posedge clk);
      tx_rise_seen = 1'b0;
      tx_change_seen = 1'b0;
      tx_clk_toggle_time = $realtime;
    end
    pins_checked = on;
    tx_clk_expected = on;
  endtask
