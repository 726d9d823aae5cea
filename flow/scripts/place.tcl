set stage_input 3_pdn.odb
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

# global placement
# Timing-driven placement reweights the worst nets, and routability-driven placement
# inflates cells where the global router's estimate overflows.
set place_args [list -density $::env(PLACE_DENSITY)]
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend place_args -timing_driven
}
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend place_args -routability_driven
}
global_placement {*}$place_args
write_db $flow_build/4_1_global.odb

# scan chains in placement order
source $script_dir/scan_stitch.tcl
global_connect
write_db $flow_build/4_2_stitched.odb

# electrical repair and detailed placement
# Case analysis holds test_mode and test_scan_en in every mode, which hides their nets from
# repair. The tester switches them all the same, so they are repaired as live nets, and the
# scan enable gets a buffer tree for its 6,100 loads.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode test_scan_en}]
repair_design
read_sdc $sdc_file
if { [catch { detailed_placement } message] } {
  write_db $flow_build/4_place-failed.odb
  error $message
}
improve_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_build/4_place.odb

# placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $flow_build/4_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $flow_build/4_place_paths.txt
