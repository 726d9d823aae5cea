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

# The nets into the output pads are kept as they are. Repair on them stopped with RSZ-0074,
# because the resizer finds no global route to a pad's pin.
set pad_nets [get_nets -of_objects [get_pins -quiet {u_pad_*/c2p u_pad_*/c2p_en}]]
set_dont_touch $pad_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $pad_nets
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

source $script_dir/detailed_route.tcl
route_and_extract 7_repair
