# Functional ECO on release 1.0's final database: the gate-level change of eco/netlist_diff.py
# goes in, the new cells take free sites near their connections, and only the nets whose pins
# changed are routed again. Every cell of release 1.0 that stays keeps its place.
package require json
set stage_input $::env(ECO_START)
set script_dir $::env(PROJECT_HOME)/flow/scripts
source $script_dir/timed_stage.tcl
source $script_dir/detailed_route.tcl


# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Release 1.0's metal fill would stand in the router's way. The finish stage fills again.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
utl::info FLW 950 "[llength $fills] metal fill shapes removed"
remove_fillers
global_route -start_incremental

# Database names escape the brackets of a synthesized name.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 951 "no instance $name in the database"
  }
  return $inst
}

proc pin_net { name pin } {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 952 "$name/$pin has no net"
  }
  return $net
}

# The module's port is found at one of its readers. A reader behind a repair buffer of the
# module (a hold buffer, say) is taken only when there is no other.
proc port_net { reference } {
  global prefix
  set found ""
  foreach reader [dict get $reference readers] {
    lassign $reader cell pin
    set inst [[ord::get_db_block] findInst [db_name $prefix$cell]]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if { $found eq "" || ($driver ne "NULL" && ![string match $prefix* [[$driver getInst] getName]]) } {
      set found $net
    }
  }
  if { $found eq "" } {
    utl::error FLW 953 "no reader of [dict get $reference port] left in the database"
  }
  return $found
}

proc new_net { name } {
  global new_nets prefix touched
  if { ![dict exists $new_nets $name] } {
    set net [odb::dbNet_create [ord::get_db_block] [db_name ${prefix}eco_net_$name]]
    dict set new_nets $name $net
    dict set touched [$net getName] $net
  }
  return [dict get $new_nets $name]
}

proc reference_net { reference } {
  global prefix
  if { [dict exists $reference new] } {
    return [new_net [dict get $reference new]]
  }
  if { [dict exists $reference port] } {
    return [port_net $reference]
  }
  if { [dict exists $reference cell] } {
    return [pin_net $prefix[dict get $reference cell] [dict get $reference pin]]
  }
  if { [dict exists $reference register] } {
    return [pin_net $prefix[dict get $reference register] [dict get $reference pin]]
  }
  utl::error FLW 954 "no net for $reference"
}

proc reads { net } {
  if { $net eq "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set touched [dict create]
set added {}
set removed {}
foreach {change_file prefix} $::env(ECO_CHANGE_LIST) {
  set file [open $change_file]
  set change [json::json2dict [read $file]]
  close $file
  set new_nets [dict create]

  # new drivers for the old nets
  # The old driver lets go of its net, which keeps its repair buffers and wiring to the
  # registers, and the new logic drives it.
  foreach item [dict get $change retarget] {
    set iterm [[find_inst $prefix[dict get $item cell]] findITerm [dict get $item pin]]
    set net [$iterm getNet]
    $iterm disconnect
    dict set new_nets [dict get [dict get $item source] new] $net
    dict set touched [$net getName] $net
  }

  # new cells
  foreach entry [dict get $change add] {
    set master [[ord::get_db] findMaster [dict get $entry master]]
    set inst [odb::dbInst_create $block $master [db_name ${prefix}eco_cell_[dict get $entry name]]]
    dict for {pin reference} [dict get $entry pins] {
      set net [reference_net $reference]
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    lappend added $inst
  }

  # register pins that move to new logic
  foreach item [dict get $change moved] {
    set iterm [[find_inst $prefix[dict get $item register]] findITerm [dict get $item pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    set net [reference_net [dict get $item source]]
    $iterm connect $net
    dict set touched [$old_net getName] $old_net
    dict set touched [$net getName] $net
  }

  # dead logic
  # A cell of the module whose outputs nothing reads goes, and so on back through its inputs.
  # That takes the old cells and the repair buffers that served only them.
  set removing 1
  while { $removing } {
    set removing 0
    foreach inst [$block getInsts] {
      if { ![string match $prefix* [$inst getName]] || [[$inst getMaster] isSequential] } {
        continue
      }
      set outputs 0
      set read 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          incr outputs
          if { [reads [$iterm getNet]] } {
            set read 1
          }
        }
      }
      if { $outputs == 0 || $read } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set removing 1
    }
  }
  set empty 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      dict unset touched $name
      odb::dbNet_destroy $net
      incr empty
    }
  }
  utl::info FLW 955 "$prefix: [llength $added] cells added, [llength $removed] removed so far, $empty empty nets destroyed"

  # listed removals against the swept cells
  foreach name [dict get $change removed] {
    if { [$block findInst [db_name $prefix$name]] ne "NULL" } {
      utl::error FLW 956 "$prefix$name should have gone with the old logic but is still read"
    }
  }
}

# fanout
# The new cells read nets that repair had already split into groups of eight loads or fewer,
# where the kit's Liberty allows eight. Where a net now has more, its new loads, and old
# ones as far as needed, go behind buffers of eight loads each.
set max_fanout 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout_buffers 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set new_sinks {}
  set old_sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match */eco_cell_* [[$iterm getInst] getName]] } {
      lappend new_sinks $iterm
    } else {
      lappend old_sinks $iterm
    }
  }
  if { [llength $new_sinks] + [llength $old_sinks] <= $max_fanout || [llength $new_sinks] == 0 } {
    continue
  }
  set buffers [expr { ([llength $new_sinks] + $max_fanout - 1) / $max_fanout }]
  while { [llength $old_sinks] + $buffers > $max_fanout } {
    lappend new_sinks [lindex $old_sinks end]
    set old_sinks [lrange $old_sinks 0 end-1]
    set buffers [expr { ([llength $new_sinks] + $max_fanout - 1) / $max_fanout }]
  }
  for { set group 0 } { $group < $buffers } { incr group } {
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}eco_cell_fanout_$fanout_buffers]
    set buffered [odb::dbNet_create $block ${prefix}eco_net_fanout_$fanout_buffers]
    incr fanout_buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm [lrange $new_sinks [expr { $group * $max_fanout }] [expr { $group * $max_fanout + $max_fanout - 1 }]] {
      $iterm disconnect
      $iterm connect $buffered
    }
    dict set touched [$buffered getName] $buffered
    lappend added $buffer
  }
}
utl::info FLW 959 "$fanout_buffers buffers added for fanout"

# placement of the new cells
# Each new cell starts at the mean of the pins that it connects, new cells included, and
# the detailed placer then finds free sites nearby while every other cell is locked.
proc connected_points { inst positions } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      if { [dict exists $positions [$other_inst getName]] } {
        lappend points [dict get $positions [$other_inst getName]]
      } else {
        lassign [$other getAvgXY] found x y
        if { $found } {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

set positions [dict create]
set core [$block getCoreArea]
foreach inst $added {
  dict set positions [$inst getName] [list [expr { ([$core xMin] + [$core xMax]) / 2 }] \
    [expr { ([$core yMin] + [$core yMax]) / 2 }]]
}
for { set pass 0 } { $pass < 30 } { incr pass } {
  foreach inst $added {
    set points [connected_points $inst $positions]
    if { [llength $points] == 0 } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    dict set positions [$inst getName] [list [expr { round($sum_x / [llength $points]) }] \
      [expr { round($sum_y / [llength $points]) }]]
  }
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_start_cells { start_cells } {
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [dict get $start_cells $name] eq \
           [list [$inst getLocation] [[$inst getMaster] getName]] } {
      dict set statuses $name [$inst getPlacementStatus]
      if { ![$inst isFixed] } {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $statuses
}

proc unlock_start_cells { statuses } {
  set block [ord::get_db_block]
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

set statuses [lock_start_cells $start_cells]
detailed_placement
unlock_start_cells $statuses
set moved 0
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr { max($moved, abs($placed_x - $x) + abs($placed_y - $y)) }]
}
utl::info FLW 957 [format "new cells placed within %.1f um of their starting points" [expr { $moved / double($dbu) }]]

# routing of the changed nets
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 958 "[dict size $touched] nets to route again"
set file [open $flow_build/$::env(ECO_STAGE)_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
route_and_extract $::env(ECO_STAGE)
