FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
include $(FLOW_CONFIG)

FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts
FLOW_LOGS = $(FLOW_BUILD)/logs
ORFS_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# settings by stage
# A stage runs again when one of its own settings changes, not on any edit of config.mk.
SYNTH_SETTINGS = VERILOG_FILES LIB_FILES ADDITIONAL_LIBS ABC_CLOCK_PERIOD_IN_PS ABC_AREA \
  SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE DONT_USE_CELLS SYNTH_HDL_FRONTEND
FLOORPLAN_SETTINGS = ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS CORE_SIDE TRIAL_CORE_SIDE TARGET_UTILIZATION \
  CELL_AREA_GROWTH KEEPOUT_FRACTION SEAL_AND_BOND PAD_LENGTH CORE_GAP MACRO_HALO REMOVE_ABC_BUFFERS \
  SCAN_FLOP
PLACE_SETTINGS = SDC_FILE PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER SCAN_CHAINS LOCKUP_LATCH DONT_BUFFER_PORTS
CTS_SETTINGS = CORNERS FORWARDED_OUTPUTS SLOW_LIB_FILES FAST_LIB_FILES CTS_CLUSTER_SIZE \
  CTS_BUF_DISTANCE CTS_BUF_LIST CLOCK_SINK_REACH SRAM_CLOCK_LEAD SRAM_CLOCK_DELAY_CELL SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN
GRT_SETTINGS = DIODE_CELL ANTENNA_RATIO_MARGIN FILL_CELLS
ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION
REPAIR_SETTINGS = PAD_BOUND_OUTPUTS
ECO_SETTINGS = ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_ROUNDS

define settings_rule
$(FLOW_BUILD)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach name,$(2),$$(name)=$$($$(name)))' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call settings_rule,synth,$(SYNTH_SETTINGS)))
$(eval $(call settings_rule,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call settings_rule,place,$(PLACE_SETTINGS)))
$(eval $(call settings_rule,cts,$(CTS_SETTINGS)))
$(eval $(call settings_rule,grt,$(GRT_SETTINGS)))
$(eval $(call settings_rule,route,$(ROUTE_SETTINGS)))
$(eval $(call settings_rule,repair,$(REPAIR_SETTINGS)))
$(eval $(call settings_rule,eco,$(ECO_SETTINGS)))

define newline


endef

# one stage: log, run time and the tool's exit status
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "$(1): $(notdir $(2))"
	@start=$$(date +%s); \
	$(2) > $(FLOW_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt; \
	grep -E "^\[(ERROR|WARNING [A-Z]+-)" $(FLOW_LOGS)/$(1).log | sort | uniq -c | sort -rn | head -n 12; \
	tail -n 12 $(FLOW_LOGS)/$(1).log; \
	exit $$status
endef

.PHONY: synth floorplan pdn place cts grt route eco finish gds handoff ir flow-clean FORCE

PLACED_ODB = $(FLOW_BUILD)/4_place.odb

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.checked

$(FLOW_BUILD)/1_synth.v: $(VERILOG_FILES) $(FLOW_BUILD)/synth.settings
	$(call run_stage,1_synth,$(ORFS) do-yosys-canonicalize do-yosys)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/floorplan.settings \
    $(addprefix $(FLOW_SCRIPTS)/,load.tcl floorplan.tcl pads.tcl macros.tcl scan_replace.tcl)
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl
	$(call run_stage,3_pdn,$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb $(SDC_FILE) $(FLOW_BUILD)/place.settings \
    $(addprefix $(FLOW_SCRIPTS)/,place.tcl scan_stitch.tcl)
	$(call run_stage,4_place,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl)
	openroad -no_init -no_splash -python -exit $(FLOW_SCRIPTS)/layout_image.py $@ \
	  $(FLOW_BUILD)/granville_placed.png > /dev/null 2>&1

# Placement is held to its constraints in every mode, its macros and its supply. The marker
# file is written only when every check passes, so a failed check runs again.
SDC_MODE_FILES = $(foreach mode,$(SDC_MODES),$(SDC_DIR)/$(mode).sdc)
$(FLOW_BUILD)/4_place.checked: $(FLOW_BUILD)/4_place.odb $(SDC_MODE_FILES) $(SDC_FILE) \
    $(FLOW_SCRIPTS)/check_place.tcl
	@rm -f $@
	$(call run_stage,4_check_layout,env CHECK_ODB=4_place.odb CHECK_MODE=layout \
	  $(OPENROAD) $(FLOW_SCRIPTS)/check_place.tcl)
	$(foreach mode,$(SDC_MODES),$(call run_stage,4_check_$(mode),env CHECK_ODB=4_place.odb \
	  CHECK_MODE=$(mode) $(OPENROAD) $(FLOW_SCRIPTS)/check_place.tcl)$(newline))
	@touch $@

cts: $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_place.checked $(FLOW_BUILD)/cts.settings \
    $(addprefix $(FLOW_SCRIPTS)/,cts.tcl report.tcl)
	$(call run_stage,5_cts,$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl)

grt: $(FLOW_BUILD)/6_grt.odb
$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/grt.settings \
    $(addprefix $(FLOW_SCRIPTS)/,grt.tcl timed_stage.tcl report.tcl)
	$(call run_stage,6_grt,$(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl)

route: $(FLOW_BUILD)/7_repair.odb
$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_grt.odb $(FLOW_BUILD)/route.settings \
    $(addprefix $(FLOW_SCRIPTS)/,route.tcl timed_stage.tcl detailed_route.tcl report.tcl)
	$(call run_stage,7_route,$(OPENROAD) $(FLOW_SCRIPTS)/route.tcl)

$(FLOW_BUILD)/7_repair.odb: $(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/repair.settings \
    $(addprefix $(FLOW_SCRIPTS)/,routed_repair.tcl timed_stage.tcl electrical.tcl detailed_route.tcl report.tcl)
	$(call run_stage,7_repair,$(OPENROAD) $(FLOW_SCRIPTS)/routed_repair.tcl)

# ECO: the same repair once more, on the repaired database, with wider margins
eco: $(FLOW_BUILD)/7_eco.odb
$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/7_repair.odb $(FLOW_BUILD)/eco.settings $(FLOW_BUILD)/repair.settings \
    $(addprefix $(FLOW_SCRIPTS)/,routed_repair.tcl timed_stage.tcl electrical.tcl detailed_route.tcl report.tcl)
	$(call run_stage,7_eco,env REPAIR_INPUT=7_repair REPAIR_OUTPUT=7_eco REPAIR_PREFIX=eco_slew REPAIR_ROUNDS=$(ECO_ROUNDS) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) \
	  $(OPENROAD) $(FLOW_SCRIPTS)/routed_repair.tcl)

# last ECO: the last violations of sign-off, fixed on the routed database
last-eco: $(FLOW_BUILD)/7_last_eco.odb
$(FLOW_BUILD)/7_last_eco.odb: $(FLOW_BUILD)/7_eco.odb \
    $(addprefix $(FLOW_SCRIPTS)/,last_eco.tcl sram_antennas.tcl timed_stage.tcl detailed_route.tcl report.tcl)
	$(call run_stage,7_last_eco,$(OPENROAD) $(FLOW_SCRIPTS)/last_eco.tcl)

# The last ECO database timed one mode and one corner at a time, as sign-off times it, for the run
# record's table of the flow's last slack against sign-off's.
TIMING_CORNERS = slow typ fast
TIMING_FILES = $(foreach mode,$(SDC_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(FLOW_BUILD)/7_last_eco_timing_$(mode)_$(corner).txt))
.PHONY: eco-timing last-eco
eco-timing: $(TIMING_FILES)
$(FLOW_BUILD)/7_last_eco_timing_%.txt: $(FLOW_BUILD)/7_last_eco.odb $(FLOW_SCRIPTS)/mode_timing.tcl $(SDC_MODE_FILES)
	@mkdir -p $(FLOW_LOGS)
	env TIMING_STAGE=7_last_eco TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_init -no_splash -threads 2 -exit $(FLOW_SCRIPTS)/mode_timing.tcl \
	  > $(FLOW_LOGS)/7_last_eco_timing_$*.log 2>&1
	@test -s $@

finish: $(FLOW_BUILD)/8_final.odb
$(FLOW_BUILD)/8_final.odb: $(FLOW_BUILD)/7_last_eco.odb $(FLOW_SCRIPTS)/finish.tcl
	$(call run_stage,8_finish,$(OPENROAD) $(FLOW_SCRIPTS)/finish.tcl)

# layout stream
# The monitor's placeholder cell is built from its generator where sign-off expects it. The
# KLayout technology is the platform's, with its LEF paths taken from the DEF's folder.
MONITOR_GDS = $(PROJECT_HOME)/build/views/process_monitor.gds
PDK_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_KLAYOUT) klayout -n sg13g2 -zz
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS) $(MONITOR_GDS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(MONITOR_GDS): $(PROJECT_HOME)/views/make_process_monitor_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $< $@

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(ADDITIONAL_LEFS) --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW_BUILD)/sealring.gds: $(FLOW_BUILD)/8_final.odb
	side=$$(awk '$$1 == "die_side_um" { print $$2 }' $(FLOW_BUILD)/floorplan_figures.txt); \
	$(KIT_KLAYOUT) -r $(PDK_KLAYOUT)/tech/scripts/sealring.py -rd width=$$side -rd height=$$side \
	  -rd output=$@ > $(FLOW_LOGS)/8_sealring.log 2>&1

# The database brings metal fill in the core, and the monitor's placeholder its own fill.
# fill.py adds Activ and GatPoly fill in the top cell, clear of every cell outline, and metal
# fill, over the row fill cells too, wherever a layer's density still misses the kit's
# limits. It leaves the keep-out around the placeholder empty for the monitor's layout. The
# kit's filler script is not used, because it also fills over cells and ran for over half an
# hour at 18 GB on this die.
$(FLOW_BUILD)/8_final.gds: $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/klayout.lyt $(FLOW_BUILD)/sealring.gds \
    $(MONITOR_GDS)
	@echo "8_merge: def2stream.py"
	@start=$$(date +%s); \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/8_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file=$(FLOW_BUILD)/sealring.gds -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FLOW_LOGS)/8_merge.log 2>&1; \
	status=$$?; \
	echo "8_merge $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt; \
	grep -E "ERROR|WARN" $(FLOW_LOGS)/8_merge.log | sort | uniq -c | head -n 12; \
	exit $$status

$(FLOW_BUILD)/8_fill.gds: $(FLOW_BUILD)/8_final.gds $(FLOW_SCRIPTS)/fill.py
	$(call run_stage,8_fill,$(PYTHON_EXE) $(FLOW_SCRIPTS)/fill.py $< $@ --top $(DESIGN_NAME) \
	  --row-fill-cells $(FILL_CELLS) --reserved-cells process_monitor)

# sign-off views at fixed paths
SIGNOFF_BUILD = $(PROJECT_HOME)/build/$(DESIGN_NAME)
gds: $(SIGNOFF_BUILD)/final.gds
$(SIGNOFF_BUILD)/final.gds: $(FLOW_BUILD)/8_fill.gds $(FLOW_SCRIPTS)/layout_image.py
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/1_synth.v $(SIGNOFF_BUILD)/synth.v
	cp $(FLOW_BUILD)/8_final.odb $(SIGNOFF_BUILD)/final.odb
	cp $(FLOW_BUILD)/8_final.v $(SIGNOFF_BUILD)/final.v
	cp $(FLOW_BUILD)/8_final.sdc $(SIGNOFF_BUILD)/final.sdc
	openroad -no_init -no_splash -python -exit $(FLOW_SCRIPTS)/layout_image.py \
	  $(FLOW_BUILD)/8_final.odb $(SIGNOFF_BUILD)/$(DESIGN_NAME).png > $(FLOW_LOGS)/8_image.log 2>&1
	cp $< $@

# hand-off views
# Each Liberty model and each mode's SDC is written in a session of its own. The kit has one
# extraction model; the slow and fast SPEF are its copies with capacitance scaled as sign-off
# scales it, and the typical SPEF is the extraction itself.
HANDOFF_DIR = $(PROJECT_HOME)/build/handoff
handoff: $(SIGNOFF_BUILD)/final.gds $(FLOW_SCRIPTS)/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	cp $(SIGNOFF_BUILD)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(SIGNOFF_BUILD)/final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	$(call run_stage,9_handoff_abstract,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=abstract \
	  $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call run_stage,9_handoff_$(corner),env HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_PART="corner $(corner)" $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl)$(newline)\
	cp $(FLOW_BUILD)/7_last_eco$(if $(filter typ,$(corner)),,_$(corner)).spef $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef$(newline))
	$(foreach mode,$(SDC_MODES),$(call run_stage,9_handoff_$(mode),env HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_PART="mode $(mode)" $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl)$(newline))
	cp $(FLOW_BUILD)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_NAME)_scan_chains.txt
	cp $(FLOW_BUILD)/floorplan_figures.txt $(HANDOFF_DIR)/$(DESIGN_NAME)_floorplan.txt
	@mkdir -p $(HANDOFF_DIR)/process_monitor
	cp $(MONITOR_VIEWS)/process_monitor.lef $(MONITOR_VIEWS)/process_monitor.lib $(MONITOR_GDS) \
	  $(PROJECT_HOME)/rtl/process_monitor.sv $(HANDOFF_DIR)/process_monitor/
	$(PYTHON) $(PROJECT_HOME)/scripts/pinout.py $(SIGNOFF_BUILD)/final.odb \
	  --output $(HANDOFF_DIR)/$(DESIGN_NAME)_pinout.rst

# static drop on the placed grid, fed at the supply pads
IR_ODB ?= 4_place.odb
ir: $(FLOW_BUILD)/$(IR_ODB)
	$(call run_stage,ir,env IR_ODB=$(IR_ODB) $(OPENROAD) $(FLOW_SCRIPTS)/ir.tcl)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs \
	  $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.txt $(FLOW_BUILD)/*.png \
	  $(FLOW_BUILD)/*.settings
