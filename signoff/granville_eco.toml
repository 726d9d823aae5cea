include = "signoff/granville.limits.toml"
design = "build/eco/$source.json"
# The die is 2.65 mm on a side, and DRC, LVS and the netlist runs take several times a
# small block's time.
patience = 3

# Release 1.1's sources; design_base puts release 1.0's RTL under the same bench.
[vars]
source = "design"

# The kit's extra rules are left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

[files]
synth = "build/eco/granville/synth.v"
odb = "build/eco/granville/final.odb"
gds = "build/eco/granville/final.gds"

# pad ring
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "process_monitor"
lef = "views/process_monitor.lef"
gds = "build/views/process_monitor.gds"
lib = { slow = "views/process_monitor.lib", typical = "views/process_monitor.lib", fast = "views/process_monitor.lib" }
model = ["rtl/process_monitor.sv"]

# port budgets in the other modes
# BIST runs with the input FIFO and the output bus live, so their pins keep the budgets of
# functional mode.
[[timing.port]]
name = ["rx_sym*", "rx_tag*", "rx_seg_sync", "rx_field_sync", "rx_valid"]
modes = ["bist"]
input_ns = [1.0, 4.5]
both_edges = true

[[timing.port]]
name = ["tx_data*", "tx_erasure", "tx_tag*", "tx_seg_start", "tx_valid"]
modes = ["bist"]
output_ns = [0.0, 6.5]

# The tester drives inputs from 10% to 40% of the scan cycle after the edge of the pin's
# own clock and strobes outputs at 75% of it.
[[timing.port]]
name = ["rx_*", "jtag_tdi", "jtag_tms"]
modes = ["shift", "capture"]
input_pct = [10.0, 40.0]

[[timing.port]]
name = ["tx_data*", "tx_erasure", "tx_tag*", "tx_seg_start", "tx_valid", "jtag_tdo", "test_so*"]
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

# board model, 10 pF on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# The output pads used here allow 0.66 to 2.2 pF in their Liberty, although their tables reach
# beyond the board's 10 pF.
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad", "u_pad_test_so_*/pad"]
reason = "the board load of 10 pF lies above the pad's Liberty limit and inside its tables"

[[timing.analog_port]]
name = ["pmon_a", "pmon_b"]
reason = "the process monitor's pins reach the pads directly, for product engineering's probes"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["*u_core_reset*", "*u_rx_reset*"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through one reset synchroniser in clk and one in rx_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode every asynchronous reset comes straight from the rst_n pin, which the tester holds inactive through shift and capture"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, and jtag_trst_n is released while TCK is stopped or TMS is high, which keeps the TAP in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["*gen_status_sync*first_stage"]
reason = "each MBIST status bit enters jtag_tck through its own two-flop synchroniser, and the TAP shows pass and the fail flags only a cycle after it has seen done"

[[crossing]]
scheme = "other"
from = ["rx_*", "clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "u_core.u_tx_interface.tx_*", "u_core.u_spi_regs.spi_miso"]
to = ["u_core.u_jtag_tap.u_boundary.shift_stage"]
reason = "boundary-scan capture cells sample the pads and the core's outputs only under SAMPLE or EXTEST, while the board test holds them still"

[[crossing]]
scheme = "static"
from = ["*u_jtag_tap*"]
to = ["tx_*"]
reason = "the EXTEST select and the boundary update stage change only in Update-IR and Update-DR, while the board test has the output bus under TAP control"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "the SPI pins are outside inputs, oversampled in clk through two-flop synchronisers and edge detected"

[[crossing]]
scheme = "synchroniser"
from = ["*u_input_fifo*"]
to = ["*u_write_sync*first_stage", "*u_read_sync*first_stage", "*u_ready_sync*first_stage", "*drop_sync*first_stage"]
reason = "the input FIFO's Gray pointers, its read-side-ready level and its two Gray-coded drop counters cross bit by bit through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["*first_store*", "*second_store*"]
reason = "input FIFO entries are read in clk only once the synchronised Gray write pointer shows them written, and are not written again until the synchronised read pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["*mbist_start*"]
reason = "the MBIST start level from the TAP enters clk through a two-flop synchroniser that resets high, so a level left high across a clk reset starts nothing"

# scan and test
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order, with lockup latches. test_so[7:0], which the RTL ties low, are driven from the chain tails through AND gates with test_mode (scan_out_0 to scan_out_7), so they stay low while test_mode is 0 and are compared as outputs. The scan inputs share rx_sym[7:0], which keep their function and only gain the chain heads as loads"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3", "scan_lockup_4"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a chain passes from jtag_tck to rx_clk or from rx_clk to clk, and where a rising-edge flop feeds a falling-edge flop of the same clock"

# activity for power
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# the ECO's start
# Release 1.1 is release 1.0's final database with the blanker's changed logic put in. Every
# other cell keeps its place, and the ports, pins, outline and clock tree are release 1.0's.
# The blanker's removed cells are left out of the placement comparison.
[frozen]
start = "build/granville/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_frontend/u_blanker/*"]
reason = "the ECO removes the blanker's old logic and the repair buffers that served only it"

# the ECO's own targets, derived in the specification (Release 1.1 ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 330

[[goal]]
figure = "nets_rerouted"
max = 1200
