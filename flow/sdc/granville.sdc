# func unless a mode file sets it
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# periods
# Scan runs every domain at 25 MHz from its own pad, and the tester drives inputs from 10% to
# 40% of that cycle and strobes outputs at 75% of it.
set shift_period 40.0
if {$sdc_mode in {func bist}} {
  set clk_period 7.299
  set rx_clk_period 20.0
  set jtag_tck_period 50.0
} else {
  set clk_period $shift_period
  set rx_clk_period $shift_period
  set jtag_tck_period $shift_period
}
set test_cycle [expr {$sdc_mode in {shift capture}}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# input bus clock
create_clock -name rx_clk -period $rx_clk_period [get_ports rx_clk]

# test access clock
create_clock -name jtag_tck -period $jtag_tck_period [get_ports jtag_tck]

# forwarded output clock
# tx_clk is divided by two on the falling edge of clk, so its edges are the falling edges 2, 4
# and 6 of clk. It is created on the port, past the EXTEST multiplexer and the pad, because a
# generated clock on the divider's own output stops the clock tree builder.
create_generated_clock -name tx_clk -source [get_ports clk] -master_clock clk -edges {2 4 6} \
  [get_ports tx_clk]

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The analog pads have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# board
set_input_transition 1.0 [get_ports {clk rst_n rx_* spi_sclk spi_cs_n spi_mosi}]
set_input_transition 1.0 [get_ports {jtag_tck jtag_tms jtag_tdi jtag_trst_n test_mode test_scan_en}]
set_load 10.0 [get_ports {tx_* spi_miso jtag_tdo test_so*}]

# mode pins
# test_mode and test_scan_en are static in every mode, and each mode times its own setting.
set_case_analysis $test_cycle [get_ports test_mode]
set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports test_scan_en]

# input bus
set rx_inputs [get_ports {rx_sym* rx_tag* rx_valid rx_seg_sync rx_field_sync}]
if {$test_cycle} {
  # rx_sym[7:0] also carry the scan inputs to chain heads in clk and jtag_tck, which these
  # delays time as well, because the three clocks are in phase in both test modes.
  set_input_delay -clock rx_clk -max [expr {0.4 * $rx_clk_period}] $rx_inputs
  set_input_delay -clock rx_clk -min [expr {0.1 * $rx_clk_period}] $rx_inputs
} else {
  set_input_delay -clock rx_clk -max 4.5 $rx_inputs
  set_input_delay -clock rx_clk -min 1.0 $rx_inputs
  set_input_delay -clock rx_clk -clock_fall -max 4.5 -add_delay $rx_inputs
  set_input_delay -clock rx_clk -clock_fall -min 1.0 -add_delay $rx_inputs
}

# output bus
set tx_outputs [get_ports {tx_data* tx_erasure tx_tag* tx_seg_start tx_valid}]
if {$test_cycle} {
  set_output_delay -clock clk -max [expr {0.25 * $clk_period}] $tx_outputs
  set_output_delay -clock clk -min 0.0 $tx_outputs
} else {
  set_output_delay -clock tx_clk -max 6.5 $tx_outputs
  set_output_delay -clock tx_clk -min 0.0 $tx_outputs

  # The data registers load on alternate clk cycles only, 1.5 periods ahead of the tx_clk rising
  # edge that samples them, and the RTL asserts that they change on no other cycle. Setup is
  # therefore checked two clk cycles after launch and hold one clk cycle earlier.
  set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks tx_clk]
  set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_clocks tx_clk]

  # Under EXTEST the boundary update stage drives the output bus from jtag_tck, and the board
  # reads it TCK cycles later, so it gets the JTAG output budget of 40% of TCK.
  set_max_delay [expr {0.4 * $jtag_tck_period}] -ignore_clock_latency \
    -from [get_clocks jtag_tck] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks tx_clk]
}

# JTAG
set jtag_inputs [get_ports {jtag_tdi jtag_tms}]
set_input_delay -clock jtag_tck -max [expr {0.4 * $jtag_tck_period}] $jtag_inputs
if {$test_cycle} {
  set_input_delay -clock jtag_tck -min [expr {0.1 * $jtag_tck_period}] $jtag_inputs
  set_output_delay -clock jtag_tck -max [expr {0.25 * $jtag_tck_period}] [get_ports jtag_tdo]
} else {
  set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
  set_output_delay -clock jtag_tck -max [expr {0.4 * $jtag_tck_period}] [get_ports jtag_tdo]
}
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# SPI and resets
# The SPI inputs are oversampled through two-flop synchronisers in clk, and both resets assert
# asynchronously and are released through synchronisers, so these inputs have no clock. One
# clk period bounds their wires, and with no launching clock there is no hold to check.
set asynchronous_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n jtag_trst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# The boundary register also samples the clk and rx_clk pins, as data and asynchronously to TCK,
# so these paths are bounded in the same way in every mode. They start at the pin, and the pad
# and the wire to the boundary cell are the whole of them.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {clk rx_clk}] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_ports {clk rx_clk}] -to [get_clocks jtag_tck]

# The SPI master samples MISO with its own clock. MISO changes at least three clk cycles after
# the falling SCLK edge and is read 45 ns after that edge, so two clk periods are left for it.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# scan
# Every chain ends on a clk register, which the tester strobes in each shift and capture cycle.
if {$test_cycle} {
  set_output_delay -clock clk -max [expr {0.25 * $clk_period}] [get_ports test_so*]
  set_output_delay -clock clk -min 0.0 [get_ports test_so*]
}

if {$sdc_mode eq "shift"} {
  # While test_scan_en selects the scan input, the functional D pins are not captured, so
  # hold from one flop to another's D pin is dropped in shift. The crossings between the
  # three domains would otherwise take hold buffers that only this mode asks for. Paths from
  # the pins keep their hold check.
  set functional_pins [get_pins -quiet -filter "lib_pin_name == D" \
    -of_objects [get_cells -quiet -filter "ref_name == sg13g2_sdfrbpq_1"]]
  if {[llength $functional_pins]} {
    set_false_path -hold -from [all_registers -edge_triggered] -to $functional_pins
  }

  # The tester measures the output bus in capture cycles only and masks it while the chains
  # shift, because the bus then follows the EXTEST select register as it shifts through its
  # chain. Capture mode times the bus against the same strobe.
  set_false_path -to $tx_outputs
} elseif {$sdc_mode in {func bist}} {
  # The setup and hold arcs of the scan flop's SCD pin do not depend on SCE, so case analysis
  # on test_scan_en leaves the chain heads and every hop along a chain timed, across domains
  # too. Neither mode shifts, so setup on paths to the SCD pins and to the lockup latches is
  # replaced by a bound of one shift cycle, and shift times it in full. Hold is kept, because
  # within one clock it is the same check as in shift and the flow repairs it from these
  # constraints. Between clocks the crossings below drop it.
  set scan_pins [concat \
    [get_pins -quiet -filter "lib_pin_name == SCD" \
      -of_objects [get_cells -quiet -filter "ref_name == sg13g2_sdfrbpq_1"]] \
    [get_pins -quiet -filter "lib_pin_name == D" \
      -of_objects [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1"]]]
  if {[llength $scan_pins]} {
    set_max_delay $shift_period -ignore_clock_latency -to $scan_pins
  }
}

# crossings
# clk, rx_clk and jtag_tck are asynchronous, and capture pulses one of them at a time. Every
# signal between them passes a two-flop synchroniser, is data held under a synchronised
# qualifier, or is sampled by a boundary cell while the board test holds it still. Each path is
# therefore bounded to one clk period, clock latency aside, with no hold check. Shift has none
# of these, because the three clocks then come from the tester in phase and the chains cross
# between them through lockup latches.
if {$sdc_mode ne "shift"} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {rx_clk jtag_tck}] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks {rx_clk jtag_tck}] -to [get_clocks clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk jtag_tck}] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks {clk jtag_tck}] -to [get_clocks rx_clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk rx_clk}] -to [get_clocks jtag_tck]
  set_false_path -hold -from [get_clocks {clk rx_clk}] -to [get_clocks jtag_tck]
}
