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
