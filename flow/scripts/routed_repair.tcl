set stage_input 7_route.odb
set corners $::env(CORNERS)
set ::clock_tree_built 1
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set_propagated_clock [all_clocks]
read_spef $flow_build/7_route.spef
report_stage 7_route_extracted

# repair on the extracted routing
# Global-route parasitics leave the SRAM branch later and the byte assembler's paths faster
# than the extracted routing shows, so setup and hold are repaired once more here. The router
# then mends only the nets that changed.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 752 "[dict size $changed] nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

proc route { pass } {
  global flow_build
  detailed_route -output_drc $flow_build/7_repair_drc_$pass.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
route 1

# antennas on the nets routed again
for { set pass 2 } { $pass <= 3 && [check_antennas] > 0 } { incr pass } {
  remove_fillers
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  route $pass
}
check_antennas -report_file $flow_build/7_repair_antennas.txt
check_placement -verbose

# violations that the router leaves, from its last report
set report [open $flow_build/7_repair_drc_[expr { $pass - 1 }].rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 701 "detailed route leaves $violations violations"
write_db $flow_build/7_repair.odb

# extracted timing
# The extraction annotates one corner only, so the file is read back for both.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $flow_build/7_repair.spef
read_spef $flow_build/7_repair.spef
report_stage 7_repair
