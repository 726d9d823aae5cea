# design under check: the routed database by default, or a netlist in its place
ODB ?= build/granville/final.odb
NETLIST ?=
CHAIN_DESCRIPTION ?= build/flow/scan_chains.txt
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
# PLACED=1 checks a placed database and names what it leaves out
PLACED ?=

CHECKED_DESIGN = $(if $(NETLIST),$(NETLIST),$(ODB))

.PHONY: scan-shift bist-netlist check-layout pinout

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(CHECKED_DESIGN) --chains $(CHAIN_DESCRIPTION) \
	  --build $(CHECKS_BUILD)/scan_shift --threads $(CHECK_THREADS)

bist-netlist:
	$(PYTHON) scripts/bist_netlist.py $(CHECKED_DESIGN) --build $(CHECKS_BUILD)/bist_netlist \
	  --threads $(CHECK_THREADS)

check-layout:
	$(PYTHON) flow/scripts/check_floorplan.py $(if $(PLACED),--placed) $(ODB) $(CHAIN_DESCRIPTION)

pinout:
	$(PYTHON) scripts/pinout.py $(ODB) --output doc/pinout.rst

# The kit's recommended TopMetal2 rule TM2.bR on the final GDS (GDS=), since the kit's TM2.bR
# that sign-off's drc runs misses a space between two lines that are both wider than 5.0 um;
# and the check's own cases: on the 4.0 um ring it must exit 1 with the one marker the case
# is built to give (an exit for any other reason, a crash among them, fails
# the target), and it must pass on the 5.0 um ring and on the 4.0 um pair of lines no wider
# than 5.0 um.
GDS ?= build/granville/final.gds
TM2_CASES = $(CHECKS_BUILD)/tm2_cases
.PHONY: tm2-space tm2-cases
tm2-space:
	$(PYTHON) scripts/tm2_wide_space.py $(GDS)

tm2-cases:
	@mkdir -p $(TM2_CASES)
	$(PYTHON) tests/cases/tm2_ring.py $(TM2_CASES)/ring_4um.gds --spacing 4.0
	$(PYTHON) tests/cases/tm2_ring.py $(TM2_CASES)/ring_5um.gds --spacing 5.0
	$(PYTHON) tests/cases/tm2_ring.py $(TM2_CASES)/narrow_4um.gds --spacing 4.0 --width 5.0
	$(PYTHON) scripts/tm2_wide_space.py $(TM2_CASES)/ring_4um.gds > $(TM2_CASES)/ring_4um.txt; \
	  status=$$?; cat $(TM2_CASES)/ring_4um.txt; test $$status -eq 1 && \
	  grep -qx "TM2.bR: 1 markers .*" $(TM2_CASES)/ring_4um.txt && \
	  grep -qx "  at (1350.00, 346.88), 4.00 um" $(TM2_CASES)/ring_4um.txt
	$(PYTHON) scripts/tm2_wide_space.py $(TM2_CASES)/ring_5um.gds
	$(PYTHON) scripts/tm2_wide_space.py $(TM2_CASES)/narrow_4um.gds

# The stricter copy of the kit's antenna deck on the final GDS (GDS=): it fails above the
# cumulative ratio of 220 (scripts/antenna_strict.py). Its cases: a gate under 150 um2 of
# Metal2 (ratio 301.2) must exit 1 with that gate above the bar, also where a diode joins
# the line only through Metal3; a ratio of 210.0, and the 150 um2 with a diode joined on
# Metal1, must pass.
ANTENNA_THREADS ?= 6
ANTENNA_CASES = $(CHECKS_BUILD)/antenna_cases
ANTENNA_OVER = "  301.2 at Metal2, gate shape at (0.900, 0.000) above the bar"
.PHONY: antenna-strict antenna-cases
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py $(GDS) --build $(CHECKS_BUILD)/antenna_strict \
	  --threads $(ANTENNA_THREADS)

antenna-cases:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON) tests/cases/antenna_gate.py $(ANTENNA_CASES)/ratio_301.gds --metal2-length 120
	$(PYTHON) tests/cases/antenna_gate.py $(ANTENNA_CASES)/ratio_210.gds --metal2-length 83.5
	$(PYTHON) tests/cases/antenna_gate.py $(ANTENNA_CASES)/diode_metal1.gds --metal2-length 120 \
	  --diode metal1
	$(PYTHON) tests/cases/antenna_gate.py $(ANTENNA_CASES)/diode_metal3.gds --metal2-length 120 \
	  --diode metal3
	for case in ratio_301 diode_metal3; do \
	  $(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/$$case.gds \
	    --build $(ANTENNA_CASES)/$$case --threads 2 > $(ANTENNA_CASES)/$$case.txt; \
	  status=$$?; cat $(ANTENNA_CASES)/$$case.txt; test $$status -eq 1 && \
	  grep -qx "ANTENNA STRICT FAIL: .*" $(ANTENNA_CASES)/$$case.txt && \
	  grep -qx $(ANTENNA_OVER) $(ANTENNA_CASES)/$$case.txt || exit 1; \
	done
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/ratio_210.gds \
	  --build $(ANTENNA_CASES)/ratio_210 --threads 2
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/diode_metal1.gds \
	  --build $(ANTENNA_CASES)/diode_metal1 --threads 2
