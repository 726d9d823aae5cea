# Setup and hold repair of the ECO on its extracted routing, by sizing the new cells and by
# buffering. Every other cell is locked and kept from the resizer, so that nothing of release
# 1.0 moves or changes size. The output keeps the name that the finish stage reads.
set input_stage $::env(ECO_INPUT)
set output_stage 7_last_eco
set stage_input $input_stage.odb
set script_dir $::env(PROJECT_HOME)/flow/scripts
source $script_dir/timed_stage.tcl
source $script_dir/detailed_route.tcl
read_corner_spefs $flow_build/$input_stage.spef
report_stage ${input_stage}_extracted

# worst setup and hold slack (ns), the outputs of PAD_BOUND_OUTPUTS (flow settings) aside
proc core_slack { } {
  set pad_outputs [get_ports $::env(PAD_BOUND_OUTPUTS)]
  set_false_path -to $pad_outputs
  set slack [list [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }]]
  unset_path_exceptions -to $pad_outputs
  set_false_path -hold -to [get_ports $::env(FORWARDED_OUTPUTS)]
  return $slack
}

lassign [core_slack] setup hold
utl::info FLW 960 [format "round 0, extracted: setup %+.3f ns, hold %+.3f ns" $setup $hold]
for { set round 1 } { $round <= $::env(ECO_ROUNDS) && ($setup < 0 || $hold < 0) } { incr round } {
  # Fill cells go first, or locking would keep them.
  remove_fillers
  global_route -start_incremental
  set locations [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set locations $name [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [string match */eco_cell_* $name] } {
      continue
    }
    $inst setDoNotTouch 1
    dict set statuses $name [$inst getPlacementStatus]
    if { ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }

  # The pad-bound outputs are left to sign-off, as in release 1.0's repair.
  set pad_outputs [get_ports $::env(PAD_BOUND_OUTPUTS)]
  set_false_path -to $pad_outputs

  # The new cells are sized first. The resizer cannot buffer a net whose loads it may not
  # touch, so the other cells are then freed for buffering alone, which leaves their sizes.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -repair_tns 100
  dict for {name status} $statuses {
    [$block findInst $name] setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -sequence "buffer,split" -repair_tns 100

  # The buffering move also sizes the nets' drivers. Those of the start database get their
  # own size back, since they are locked in place.
  set restored 0
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    set master [lindex [dict get $locations $name] 1]
    if { $master ne [[$inst getMaster] getName] } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  utl::info FLW 962 "round $round: $restored cells of the start database given their own size back"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  unset_path_exceptions -to $pad_outputs
  set_false_path -hold -to [get_ports $::env(FORWARDED_OUTPUTS)]
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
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
  utl::info FLW 961 "round $round: [dict size $changed] nets to route again"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  route_and_extract $output_stage
  lassign [core_slack] setup hold
  utl::info FLW 960 [format "round %d, extracted: setup %+.3f ns, hold %+.3f ns" $round $setup $hold]
}

# With nothing to repair, the routed ECO passes on unchanged.
if { $round == 1 } {
  write_db $flow_build/$output_stage.odb
  file copy -force $flow_build/$input_stage.spef $flow_build/$output_stage.spef
  foreach corner {slow fast} {
    file copy -force $flow_build/${input_stage}_$corner.spef $flow_build/${output_stage}_$corner.spef
  }
  report_stage $output_stage
}
