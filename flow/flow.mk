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

define settings_rule
$(FLOW_BUILD)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach name,$(2),$$(name)=$$($$(name)))' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call settings_rule,synth,$(SYNTH_SETTINGS)))
$(eval $(call settings_rule,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call settings_rule,place,$(PLACE_SETTINGS)))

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

.PHONY: synth floorplan pdn place flow-clean FORCE

PLACED_ODB = $(FLOW_BUILD)/4_place.odb

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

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
    $(addprefix $(FLOW_SCRIPTS)/,place.tcl scan_stitch.tcl layout_image.py)
	$(call run_stage,4_place,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl)
	openroad -no_init -no_splash -python -exit $(FLOW_SCRIPTS)/layout_image.py $@ \
	  $(FLOW_BUILD)/granville_placed.png > /dev/null 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs \
	  $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.txt $(FLOW_BUILD)/*.png \
	  $(FLOW_BUILD)/*.settings
