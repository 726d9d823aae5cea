set stage_input 6_grt.odb
set corners $::env(CORNERS)
set ::clock_tree_built 1
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set_propagated_clock [all_clocks]

source $script_dir/detailed_route.tcl
route_and_extract 7_route
