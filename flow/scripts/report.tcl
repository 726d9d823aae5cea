proc report_stage { stage } {
  global flow_build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # standard-cell area and the share of hold buffers
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]] } {
      continue
    }
    set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {(^|/)hold\d+$} [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_count
    }
  }

  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set figures [list \
    setup_wns_ns [format %.3f [expr { min($setup_wns, 0.0) * 1e9 }]] \
    setup_worst_slack_ns [format %.3f [expr { $setup_wns * 1e9 }]] \
    setup_tns_ns [format %.3f [expr { [sta::total_negative_slack_cmd max] * 1e9 }]] \
    hold_worst_slack_ns [format %.3f [expr { $hold_wns * 1e9 }]] \
    hold_tns_ns [format %.3f [expr { [sta::total_negative_slack_cmd min] * 1e9 }]] \
    cell_area_um2 [format %.0f $cell_area] \
    hold_buffers $hold_count \
    hold_buffer_area_um2 [format %.0f $hold_area] \
    hold_buffer_share_pct [format %.2f [expr { 100.0 * $hold_area / $cell_area }]] \
    max_slew_violations [sta::max_slew_violation_count] \
    max_capacitance_violations [sta::max_capacitance_violation_count]]

  set report [open $flow_build/${stage}_figures.txt w]
  foreach {name value} $figures {
    puts $report "$name $value"
    utl::info FLW 700 "$stage $name $value"
  }
  close $report

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
    > $flow_build/${stage}_setup_endpoints.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
    > $flow_build/${stage}_hold_endpoints.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $flow_build/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $flow_build/${stage}_hold_paths.txt
}
