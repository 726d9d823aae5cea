set stage_input 5_cts.odb
set script_dir [file dirname [info script]]
source $script_dir/timed_stage.tcl

# global route
# Overflow stops the stage, so that detailed routing starts only from a clean route.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_build/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_routed

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/6_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/6_grt_congestion_timing.rpt

# antennas, and the filler cells before detailed routing
repair_antenna_diodes 5
check_antennas -report_file $flow_build/6_grt_antennas.txt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_grt
write_guides $flow_build/6_grt.guide
write_db $flow_build/6_grt.odb
