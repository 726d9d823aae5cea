PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/granville.toml

.PHONY: all model cases bench xcheck early check-floorplan ci signoff clean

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

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) flow/scripts/check_floorplan.py --placed $(PLACED_ODB)

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(PYTHON) tb/xcheck/run_xcheck.py
	$(MAKE) place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early
	$(PYTHON) flow/scripts/check_floorplan.py --placed $(PLACED_ODB)

signoff: gds
	$(SIGNOFF) run $(CONFIG) --out build/signoff/granville
	$(MAKE) scan-shift bist-netlist check-layout ODB=build/granville/final.odb
	$(PYTHON) tb/xcheck/run_xcheck.py

clean:
	rm -rf build/flow build/signoff
