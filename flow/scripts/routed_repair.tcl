# The ECO stage runs this repair again on the repaired database, with its own margins and up
# to REPAIR_ROUNDS rounds. Each round is judged on a new extraction, and the next round starts
# from it.
set input_stage [expr { [info exists ::env(REPAIR_INPUT)] ? $::env(REPAIR_INPUT) : "7_route" }]
set output_stage [expr { [info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "7_repair" }]
set buffer_prefix [expr { [info exists ::env(REPAIR_PREFIX)] ? $::env(REPAIR_PREFIX) : "repair_slew" }]
set rounds [expr { [info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 1 }]
set stage_input $input_stage.odb
set script_dir [file dirname [info script]]
source $script_dir/timed_stage.tcl
source $script_dir/detailed_route.tcl
source $script_dir/electrical.tcl
read_corner_spefs $flow_build/$input_stage.spef
report_stage ${input_stage}_extracted

# worst setup and hold slack (ns), the outputs of PAD_BOUND_OUTPUTS (flow settings) aside
proc core_slack { } {
  set pad_outputs [get_ports $::env(PAD_BOUND_OUTPUTS)]
  set_false_path -to $pad_outputs
  set slack [list [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }]]
  release_pad_outputs $pad_outputs
  return $slack
}

# Removing the exceptions on the pad-bound outputs also removes the two-corner hold exception
# of the forwarded outputs (load.tcl), which is set again.
proc release_pad_outputs { pad_outputs } {
  unset_path_exceptions -to $pad_outputs
  set_false_path -hold -to [get_ports $::env(FORWARDED_OUTPUTS)]
}

# repair on the extracted routing
# Global-route parasitics leave the SRAM branch later and the byte assembler's paths faster
# than the extracted routing shows, so setup and hold are repaired once more here. The router
# then mends only the nets that changed.
proc repair_round { buffer_prefix } {
  set block [ord::get_db_block]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental

  # slew and capacitance on the extracted routing
  # Sign-off of the first routed run found 102 pins over their slew limit and 19 over their
  # capacitance limit, on survivor-memory nets driven by placement buffers and at the SRAMs'
  # address pins (runs/signoff_first.rst). repair_design is not used here, because it judges
  # the nets it changes by wire load, and its fanout buffers (sg13g2_buf_1 into 400 fF) cost
  # an input path 1.1 ns.
  utl::info FLW 753 "[llength [repair_electrical $buffer_prefix]] cells added or swapped for slew and capacitance"

  # The outputs of PAD_BOUND_OUTPUTS are left out of this repair, and timed again before the
  # stage reports. Repair on their nets near the pads stopped with RSZ-0074 (the resizer found
  # no global route to a pin), jtag_tdo is bound by its pad, and with both corners loaded the
  # forwarded tx_* outputs show setup misses that one corner at a time does not.
  set pad_outputs [get_ports $::env(PAD_BOUND_OUTPUTS)]
  set_false_path -to $pad_outputs
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  release_pad_outputs $pad_outputs
  detailed_placement

  # The resizer times the nets it changed by wire load, the rest by the extraction.
  lassign [core_slack] setup hold
  utl::info FLW 755 [format "after the repair, as the resizer estimates: setup %+.3f ns, hold %+.3f ns" $setup $hold]

  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $locations $name]
         || [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]] } {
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
}

lassign [core_slack] setup hold
utl::info FLW 756 [format "round 0, extracted: setup %+.3f ns, hold %+.3f ns" $setup $hold]
for { set round 1 } { $round <= $rounds } { incr round } {
  repair_round $buffer_prefix
  route_and_extract $output_stage
  lassign [core_slack] setup hold
  utl::info FLW 756 [format "round %d, extracted: setup %+.3f ns, hold %+.3f ns" $round $setup $hold]
  file copy -force $flow_build/${output_stage}_figures.txt $flow_build/${output_stage}_round${round}_figures.txt
  if { $setup >= 0 && $hold >= 0 } {
    break
  }
}
