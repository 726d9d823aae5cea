set stage_input 6_grt.odb
set corners $::env(CORNERS)
set ::clock_tree_built 1
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set_propagated_clock [all_clocks]

proc route { pass } {
  global flow_build
  detailed_route -output_drc $flow_build/7_route_drc_$pass.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# detailed route
route 1
set pass 2

# antennas
# A repair needs free sites, so the filler cells leave and come back around it, and the
# router then mends the nets that changed.
for { } { $pass <= 3 && [check_antennas] > 0 } { incr pass } {
  remove_fillers
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  route $pass
}
check_antennas -report_file $flow_build/7_route_antennas.txt
check_placement -verbose

# violations that the router leaves, from its last report
set report [open $flow_build/7_route_drc_[expr { $pass - 1 }].rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 701 "detailed route leaves $violations violations"

write_db $flow_build/7_route.odb

# extracted timing
# The extraction annotates one corner only, so the file is read back for both.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $flow_build/7_route.spef
read_spef $flow_build/7_route.spef
report_stage 7_route
