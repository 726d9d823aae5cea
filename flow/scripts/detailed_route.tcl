# detailed route, antenna repair and extraction, shared by the route and repair stages

# corner parasitics
# The kit's extraction rules are nominal. Sign-off scales capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one through the SPEF's C_UNIT, and the flow reads copies
# scaled alike.
proc read_corner_spefs { spef } {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach { corner scale } { slow 1.12 fast 0.88 } {
    set scaled [file rootname $spef]_$corner.spef
    if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text] != 1 } {
      utl::error FLW 705 "no C_UNIT line of 1 PF in $spef"
    }
    set file [open $scaled w]
    puts -nonewline $file $scaled_text
    close $file
    read_spef -corner $corner $scaled
  }
}

proc route { stage pass } {
  global flow_build
  detailed_route -output_drc $flow_build/${stage}_drc_$pass.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

proc route_and_extract { stage } {
  global flow_build
  route $stage 1
  set pass 2

  # The router then mends the nets that changed.
  for { } { $pass <= 3 && [check_antennas] > 0 } { incr pass } {
    repair_antenna_diodes 1
    route $stage $pass
  }
  check_antennas -report_file $flow_build/${stage}_antennas.txt
  check_placement -verbose

  # violations that the router leaves, from its last report
  set report [open $flow_build/${stage}_drc_[expr { $pass - 1 }].rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  utl::info FLW 701 "detailed route leaves $violations violations"
  write_db $flow_build/$stage.odb

  # The extraction annotates one corner only, so the file is read back for both.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $flow_build/$stage.spef
  read_corner_spefs $flow_build/$stage.spef
  report_stage $stage
}
