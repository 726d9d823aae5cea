set stage_input 6_grt.odb
set corners $::env(CORNERS)
set ::clock_tree_built 1
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set_propagated_clock [all_clocks]

# A margin round the keep-out on the routing layers below TopMetal1
# The floorplan's obstructions cover the keep-out exactly, and the detailed router still set
# a TopVia1 whose Metal5 landing reached 0.33 um into it beside the monitor's PAD_B net
# (runs/signoff_first.rst). A 2 um margin on Metal3 to Metal5 keeps landings clear of the
# edge. Metal1 and Metal2 are left alone: cells stand up to the keep-out's west and south
# edges and reach their pins from Metal2, and later stages find the keep-out by its Metal1
# obstruction.
set keepout_margin [expr { round(2.0 * $dbu) }]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "Metal1" } {
    set keepout_box [list [expr { [$box xMin] - $keepout_margin }] [expr { [$box yMin] - $keepout_margin }] \
      [expr { [$box xMax] + $keepout_margin }] [expr { [$box yMax] + $keepout_margin }]]
  }
}
if { ![info exists keepout_box] } {
  utl::error FLW 703 "no keep-out obstruction on Metal1"
}
foreach layer_name {Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}
utl::info FLW 704 "keep-out margin of 2 um on Metal3 to Metal5"

source $script_dir/detailed_route.tcl
route_and_extract 7_route
