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

# The kit's recommended TopMetal2 rule TM2.bR, which sign-off's drc does not report, on the
# final GDS (GDS=), and the check's own cases: on the 4.0 um ring it must exit 1 with the one
# marker the case is built to give (an exit for any other reason, a crash among them, fails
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
