set stage_input 5_cts.odb
set corners $::env(CORNERS)
set ::clock_tree_built 1
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set_propagated_clock [all_clocks]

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

# antennas
# A diode goes beside each gate of a net whose wires break the ratio, and the net is routed
# again.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $flow_build/6_grt_antennas.txt

# filler cells before detailed routing
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 6_grt
write_guides $flow_build/6_grt.guide
write_db $flow_build/6_grt.odb
