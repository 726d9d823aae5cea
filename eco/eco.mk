# Release 1.1: the functional ECO on release 1.0's final database
# Release 1.0's sources, flow and database stay as they are. The patched sources live in a
# copy under build/eco, which is synthesized alone, and the ECO stage applies the difference
# between the two syntheses to release 1.0's final database.
RELEASE_FLOW := $(FLOW_BUILD)
ECO_BUILD = $(PROJECT_HOME)/build/eco
ECO_FLOW = $(ECO_BUILD)/flow
ECO_SIGNOFF = $(ECO_BUILD)/$(DESIGN_NAME)
# the modules that the RTL patch changes, each with its instance path in the database
ECO_MODULES = blanker:u_core.u_frontend/u_blanker/
ECO_CHANGES = $(foreach module,$(ECO_MODULES),$(ECO_FLOW)/change_$(word 1,$(subst :, ,$(module))).json)
ECO_CHANGE_PREFIXES = $(foreach module,$(ECO_MODULES),\
  $(ECO_FLOW)/change_$(word 1,$(subst :, ,$(module))).json $(word 2,$(subst :, ,$(module))))
RELEASE_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*/*.v model/*.py tests/cases/*)
ECO_CONFIG = signoff/granville_eco.toml

# The rules below stand only in the top-level make, not in the synthesis that it calls with
# FLOW_BUILD set to the ECO's folder.
ifneq ($(abspath $(FLOW_BUILD)),$(ECO_FLOW))

.PHONY: eco-copy eco-synth eco-model eco-bench eco-bench-base eco-flow eco-gds eco-signoff eco-handoff

# Every ECO target runs the flow's scripts in the ECO's own build folder. "private" keeps
# release 1.0's targets, when they are built as prerequisites, in their own folder.
$(ECO_FLOW)/% $(ECO_SIGNOFF)/%: private FLOW_BUILD = $(ECO_FLOW)

# patched sources
# The copy rewrites only the files whose content changed, and each step below writes its
# result only when it differs, so that an edit of the bench does not route the ECO again.
eco-copy: $(ECO_BUILD)/copy.stamp
$(ECO_BUILD)/copy.stamp: eco/copy.py eco/rtl.patch eco/test.patch $(RELEASE_SOURCES)
	$(PYTHON) eco/copy.py --out build/eco
	touch $@
$(ECO_BUILD)/design.json: $(ECO_BUILD)/copy.stamp

eco-model: $(ECO_BUILD)/copy.stamp
	cd $(ECO_BUILD) && $(PYTHON) -m unittest discover -s model -t .

eco-bench: $(ECO_BUILD)/copy.stamp
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# release 1.0's RTL under release 1.1's bench, where the burst run must fail
eco-bench-base: $(ECO_BUILD)/copy.stamp
	$(SIGNOFF) run $(ECO_CONFIG) -D source=design_base --only lock,design,bench --out build/signoff/eco_base

# synthesis of the patched RTL, with release 1.0's settings
ECO_VERILOG = $(addprefix $(PROJECT_HOME)/,$(shell test -f $(ECO_BUILD)/design.json && $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))"))
eco-synth: $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/1_synth.v: $(ECO_BUILD)/copy.stamp
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) VERILOG_FILES="$(ECO_VERILOG)"

# the gate-level change of each module, proved equal to the new synthesis
$(ECO_FLOW)/change_%.json: $(ECO_FLOW)/1_synth.v $(SIGNOFF_BUILD)/synth.v eco/netlist_diff.py
	$(PYTHON) eco/netlist_diff.py --old $(SIGNOFF_BUILD)/synth.v --new $(ECO_FLOW)/1_synth.v \
	  --module $* --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $@ --patched $(ECO_FLOW)/change_$*_proof.v | tee $(ECO_FLOW)/change_$*.txt

# release 1.0's final database, the ECO's start
$(ECO_FLOW)/0_release.odb: $(SIGNOFF_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(SIGNOFF_BUILD)/final.odb $@
	cp $(RELEASE_FLOW)/floorplan_figures.txt $(ECO_FLOW)/floorplan_figures.txt

# the change, placed and routed
$(ECO_FLOW)/9_eco_route.odb: export ECO_CHANGE_LIST = $(strip $(ECO_CHANGE_PREFIXES))
$(ECO_FLOW)/9_eco_route.odb: $(ECO_FLOW)/0_release.odb $(ECO_CHANGES) eco/apply.tcl \
    $(addprefix $(FLOW_SCRIPTS)/,timed_stage.tcl load.tcl detailed_route.tcl report.tcl)
	$(call run_stage,9_eco_route,env FLOW_BUILD=$(ECO_FLOW) ECO_START=0_release.odb \
	  ECO_STAGE=9_eco_route $(OPENROAD) $(PROJECT_HOME)/eco/apply.tcl)

# setup and hold repair on the extraction
# The margins are small, because the flow's last slack equals sign-off's on release 1.0's
# database.
ECO_REPAIR_SETUP_MARGIN = 0.02
ECO_REPAIR_HOLD_MARGIN = 0.02
ECO_REPAIR_ROUNDS = 2
$(ECO_FLOW)/7_last_eco.odb: $(ECO_FLOW)/9_eco_route.odb eco/repair.tcl
	$(call run_stage,9_eco_repair,env FLOW_BUILD=$(ECO_FLOW) ECO_INPUT=9_eco_route \
	  ECO_SETUP_SLACK_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_HOLD_SLACK_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
	  ECO_ROUNDS=$(ECO_REPAIR_ROUNDS) $(OPENROAD) $(PROJECT_HOME)/eco/repair.tcl)

# Finish, seal ring, fill and the sign-off views come from the flow's own rules, run in the
# ECO's folder. Its repaired database counts as made, and what was built from an older one is
# removed first.
ECO_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) SIGNOFF_BUILD=$(ECO_SIGNOFF) \
  -o $(ECO_FLOW)/7_last_eco.odb
eco-flow: $(ECO_FLOW)/7_last_eco.odb
eco-gds: $(ECO_SIGNOFF)/final.gds
$(ECO_SIGNOFF)/final.gds: $(ECO_FLOW)/7_last_eco.odb $(addprefix $(FLOW_SCRIPTS)/,finish.tcl fill.py layout_image.py)
	rm -f $(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.gds $(ECO_FLOW)/8_fill.gds $(ECO_FLOW)/sealring.gds
	cp $(RELEASE_FLOW)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	$(ECO_FLOW_MAKE) $@

# hand-off views: release 1.1's from the ECO's database, release 1.0's beside them
.PHONY: handoff handoff-1.0
handoff: eco-handoff
eco-handoff: $(ECO_SIGNOFF)/final.gds
	$(ECO_FLOW_MAKE) -o $(ECO_SIGNOFF)/final.gds views
handoff-1.0:
	$(MAKE) --no-print-directory views HANDOFF_DIR=$(PROJECT_HOME)/build/handoff_1_0

# sign-off of release 1.1, and the project's own checks on its final netlist
eco-signoff: $(ECO_SIGNOFF)/final.gds
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/granville_eco || status=1; \
	$(MAKE) --no-print-directory scan-shift ODB=$(ECO_SIGNOFF)/final.odb CHECKS_BUILD=build/eco/checks || status=1; \
	$(MAKE) --no-print-directory bist-netlist ODB=$(ECO_SIGNOFF)/final.odb CHECKS_BUILD=build/eco/checks || status=1; \
	$(MAKE) --no-print-directory check-layout ODB=$(ECO_SIGNOFF)/final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist NETLIST=$(ECO_SIGNOFF)/final.v || status=1; \
	echo "make eco-signoff: $$([ $$status = 0 ] && echo every part passed || echo a part failed)"; \
	exit $$status

endif
