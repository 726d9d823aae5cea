export DESIGN_NAME = granville
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_HOME
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_BUILD ?= $(PROJECT_HOME)/build/flow

# design sources
# the design's file list, shared with sign-off
ifndef VERILOG_FILES
VERILOG_FILES := $(addprefix $(PROJECT_HOME)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_HOME)/design.json'))['files']))"))
endif
export VERILOG_FILES
export SDC_DIR ?= $(PROJECT_HOME)/flow/sdc
export SDC_FILE ?= $(SDC_DIR)/granville.sdc
# one SDC for each mode, each checked after placement
export SDC_MODES = func shift capture bist
# The monitor's analog pads have no timing.
export UNTIMED_PORTS = pmon_a pmon_b
# inputs that the SDC bounds with set_max_delay alone, as its SPI and reset section says
export ASYNCHRONOUS_INPUTS = spi_sclk spi_cs_n spi_mosi rst_n jtag_trst_n
export SYNTH_HDL_FRONTEND = slang

# macros, pads and the process monitor
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export MONITOR_VIEWS ?= $(PROJECT_HOME)/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_HOME)/lef/$(SRAM).lef \
  $(MONITOR_VIEWS)/process_monitor.lef
# Pad timing comes from the kit's own Liberty, which sign-off reads too. The platform's copy
# has no view of the analog pad.
IO_LIB_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
export ADDITIONAL_SLOW_LIBS = $(IO_LIB_HOME)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib \
  $(MONITOR_VIEWS)/process_monitor.lib
export ADDITIONAL_FAST_LIBS = $(IO_LIB_HOME)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(MONITOR_VIEWS)/process_monitor.lib
export ADDITIONAL_TYP_LIBS = $(IO_LIB_HOME)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(MONITOR_VIEWS)/process_monitor.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_HOME)/gds/$(SRAM).gds

# synthesis
# Map at the slow corner, where timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7299
# The area script maps for delay as well, and on this kit it gives faster logic than
# the default speed script for a few percent of area.
export ABC_AREA = 1
# Keep units as modules so that cells carry their unit's name for the per-unit count,
# and flatten only the small helpers (synchronisers, clock gates).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
# Pads in the kit's Liberty look like buffers to ABC, so keep it away from them. Only
# sg13g2_dfrbpq_1 is left for registers, so that the scan swap is one to one.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_dfrbpq_2 \
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
# Supply pads have no logical pins and carry (* keep *) in the RTL, or Yosys sweeps them.

# floorplan
# The outline fixed at RTL freeze: the frozen RTL's 775,407 um2 of standard cells and
# 1,058,933 um2 of SRAMs over the core less the keep-out give 52% on a 1980 um core and a
# 2700 um die. "derived" sizes the core from the netlist's cell area at TARGET_UTILIZATION
# instead. Channel centres and the spine scale from the 1930 um trial core.
export CORE_SIDE ?= 1980
export TRIAL_CORE_SIDE = 1930
export TARGET_UTILIZATION = 52
# The specification's rule: the placed design is held to the target within one point either
# side, and the outline is resized when it drifts further.
export UTILIZATION_TOLERANCE = 1
# Area that timing repair and the clock tree add to the scan netlist.
export CELL_AREA_GROWTH = 1.18
export KEEPOUT_FRACTION = 0.1
export SEAL_AND_BOND = 140
export PAD_LENGTH = 180
export CORE_GAP = 40
export MACRO_HALO = 10
# Pads drive the core directly. Extra port buffers would sit in the ring gap.
export DONT_BUFFER_PORTS = 1
# ABC leaves about one buffer for every ten cells, which placement repair does better.
export REMOVE_ABC_BUFFERS = 1
# Metal1 carries the rails and the cell pins.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# scan
export SCAN_FLOP = sg13g2_sdfrbpq_1
export LOCKUP_LATCH = sg13g2_dllrq_1
export SCAN_CHAINS = 8
export SCAN_BALANCE_PCT = 2

# static drop, at an estimate of the workload's power until it is measured
export IR_SUPPLY_VOLTS = 1.2
export IR_SRAM_POWER_MW = 56
export IR_LOGIC_POWER_MW = 64

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The kit's Liberty allows a fanout of 8, clock nets included.
export CORNERS = slow fast
# outputs timed against the forwarded tx_clk
export FORWARDED_OUTPUTS = tx_data* tx_erasure tx_tag* tx_seg_start tx_valid
# Outputs that the timing repairs after routing leave alone: the forwarded clock and its bus,
# which repair near the pads stopped with RSZ-0074 and which two corners loaded together show
# missing where one corner at a time does not, and jtag_tdo, which its pad binds. The clock
# tree stage builds these outputs' drivers itself (tx_clk divider, pad driver, TDO branch).
export PAD_BOUND_OUTPUTS = tx_clk $(FORWARDED_OUTPUTS) jtag_tdo
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Register clock pins further than this from their tree buffer (um) get a leaf buffer nearby.
export CLOCK_SINK_REACH = 120
# The 44 SRAM clock pins are clocked this much ahead of the registers (ns).
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03

# hand-off views, one Liberty model for each corner
export HANDOFF_CORNERS = slow typ fast

# routing
export DIODE_CELL = sg13g2_antennanp
export DETAILED_ROUTE_END_ITERATION = 64
export ANTENNA_RATIO_MARGIN = 10

# ECO on the routed database
# The routed repair judges the nets it changes by wire load. On the frozen RTL it reported
# +0.06 ns where the extracted routing then read -0.32 ns, so the second round aims higher.
export ECO_SETUP_SLACK_MARGIN = 0.15
export ECO_HOLD_SLACK_MARGIN = 0.06
# Each ECO round ends in a new extraction; a second round runs only where the first leaves
# setup or hold short on it.
export ECO_ROUNDS = 2
# Plain fill cells only. Decap cells break Metal1 spacing (M1.b) in the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export FILL_CONFIG = $(PLATFORM_DIR)/fill.json
