# Preamble of the stages after the clock tree (global route, detailed route, repair and ECO):
# both corners loaded, the built tree's constraints, propagated clocks. The caller sets
# stage_input and script_dir first.
set corners $::env(CORNERS)
set ::clock_tree_built 1
source $script_dir/load.tcl
source $script_dir/report.tcl
set_propagated_clock [all_clocks]

# Antenna repair, shared by global and detailed routing. A diode goes beside each gate of a
# net whose wires break the ratio; filler cells leave for it and come back after, since a
# diode needs a free site.
proc repair_antenna_diodes { iterations } {
  remove_fillers
  repair_antennas $::env(DIODE_CELL) -iterations $iterations -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
}
