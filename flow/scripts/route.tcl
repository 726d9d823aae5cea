set stage_input 6_grt.odb
set script_dir [file dirname [info script]]
source $script_dir/timed_stage.tcl
source $script_dir/detailed_route.tcl
route_and_extract 7_route
