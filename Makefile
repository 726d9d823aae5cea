PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/granville.toml

.PHONY: all model cases bench xcheck xcheck-netlist early check-floorplan ci signoff clean

all: place

include flow/flow.mk
include scripts/checks.mk

model:
	$(PYTHON) -m unittest discover -s model -t .

cases:
	$(PYTHON) -m model.make_cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

xcheck:
	$(PYTHON) tb/xcheck/run_xcheck.py

# The same four-state X check on a gate-level netlist (NETLIST=, by default the flow's final
# netlist), with the kit's cell models.
XCHECK_NETLIST ?= build/granville/final.v
xcheck-netlist:
	$(PYTHON) tb/xcheck/run_xcheck.py --netlist $(if $(NETLIST),$(NETLIST),$(XCHECK_NETLIST))

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) flow/scripts/check_floorplan.py --placed $(PLACED_ODB)

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(PYTHON) tb/xcheck/run_xcheck.py
	$(MAKE) --no-print-directory tm2-cases
	$(MAKE) --no-print-directory antenna-cases
	$(MAKE) place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early
	$(PYTHON) flow/scripts/check_floorplan.py --placed $(PLACED_ODB)

# Every part runs, and the target fails at the end if any part failed. SIGNOFF_FLAGS can add
# --record once the figures are to be renewed. The stricter antenna deck, the longest part
# after the sign-off command, runs beside it.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; mkdir -p $(CHECKS_BUILD); \
	$(MAKE) --no-print-directory antenna-strict GDS=build/granville/final.gds \
	  > $(CHECKS_BUILD)/antenna_strict.txt 2>&1 & antenna=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/granville || status=1; \
	$(PYTHON) scripts/output_slack.py build/signoff/granville || status=1; \
	$(PYTHON) scripts/capacitance_pins.py build/signoff/granville || status=1; \
	$(MAKE) --no-print-directory scan-shift ODB=build/granville/final.odb || status=1; \
	$(MAKE) --no-print-directory bist-netlist ODB=build/granville/final.odb || status=1; \
	$(MAKE) --no-print-directory check-layout ODB=build/granville/final.odb || status=1; \
	$(MAKE) --no-print-directory tm2-space GDS=build/granville/final.gds || status=1; \
	$(PYTHON) tb/xcheck/run_xcheck.py || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist NETLIST=build/granville/final.v || status=1; \
	{ $(MAKE) --no-print-directory -j 4 eco-timing && \
	  $(PYTHON) scripts/flow_vs_signoff.py $(FLOW_BUILD) build/signoff/granville/report.json \
	  > build/signoff/flow_vs_signoff.rst; } || status=1; \
	wait $$antenna || status=1; cat $(CHECKS_BUILD)/antenna_strict.txt; \
	echo "make signoff: $$([ $$status = 0 ] && echo every part passed || echo a part failed)"; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
