set stage_input 7_eco.odb
set script_dir [file dirname [info script]]
source $script_dir/timed_stage.tcl
source $script_dir/detailed_route.tcl

# falling-edge boundary registers on the update branch
# Sign-off of the run release_1_0 found the EXTEST select register, a falling-edge register
# of jtag_tck whose muxes reach the output pads, left on the 16-level register tree: 1.24 ns
# after the mean arrival of the port registers in capture mode, against 1.2 ns. Its own clock
# inverter moves to the nearest leaf of the update branch that the clock tree stage built for
# the boundary update registers. The router then mends the two clock nets.
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^update_clock_leaf_\d+$} [$inst getName]] } {
    lappend leaves $inst
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 801 "no update branch leaves in $stage_input"
}
set changed {}
foreach inst [$block getInsts] {
  if { ![string match {*u_jtag_tap/extest$_DFF*_N*} [$inst getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set sink ""
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if { $sink eq "" } {
    utl::error FLW 802 "[$inst getName] has no clock inverter of its own"
  }
  set driver ""
  foreach iterm [[$sink getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  if { [regexp {^update_clock_(leaf_\d+|root)$} $driver] } {
    continue
  }
  lassign [$sink getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set old_net [$sink getNet]
  set new_net [[$nearest findITerm X] getNet]
  $sink disconnect
  $sink connect $new_net
  lappend changed $old_net $new_net
  utl::info FLW 803 [format "%s: clock from %s to %s, %.0f um away" [$inst getName] $driver \
    [$nearest getName] [expr { $best / double($dbu) }]]
}

# supply straps crossing a VDD pad strap
# The grid stage places each VDD pad's copied TopMetal2 strap clear of the VSS shapes inside
# the pad, but not of those between the core and the pad. On the 2700 um die a VSS core strap's
# end, which runs over the outer (VDD) ring to the ring's edge, lies under the strap copied
# for u_pad_vdd_e0: a VDD to VSS short that sign-off of release_1_0 found. A VSS strap end
# that overlaps a VDD shape of its layer outside the core is cut back to the ring spacing, so
# that it ends on its own ring. The grid stage should place the copy clear of it instead.
set ring_spacing [expr { round(4.0 * $dbu) }]
set core_box [$block getCoreArea]
set vdd_shapes {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if { ![$shape isVia] && [string match TopMetal* [[$shape getTechLayer] getName]] } {
      lappend vdd_shapes $shape
    }
  }
}
# a VSS box cut back from every VDD shape of its layer that it overlaps outside the core
proc cut_back { layer x1 y1 x2 y2 } {
  global vdd_shapes core_box ring_spacing
  foreach vdd $vdd_shapes {
    if { [$vdd getTechLayer] ne $layer || [$vdd xMin] >= $x2 || [$vdd xMax] <= $x1
         || [$vdd yMin] >= $y2 || [$vdd yMax] <= $y1 } {
      continue
    }
    if { [$vdd xMin] >= [$core_box xMax] } {
      set x2 [expr { [$vdd xMin] - $ring_spacing }]
    } elseif { [$vdd xMax] <= [$core_box xMin] } {
      set x1 [expr { [$vdd xMax] + $ring_spacing }]
    } elseif { [$vdd yMin] >= [$core_box yMax] } {
      set y2 [expr { [$vdd yMin] - $ring_spacing }]
    } elseif { [$vdd yMax] <= [$core_box yMin] } {
      set y1 [expr { [$vdd yMax] + $ring_spacing }]
    } else {
      utl::error FLW 804 "VSS shape at ($x1 $y1) crosses VDD inside the core"
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

set trimmed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape isVia] || ![string match TopMetal* [[$shape getTechLayer] getName]]
         || [$shape getWireShapeType] ne "STRIPE" } {
      continue
    }
    set layer [$shape getTechLayer]
    set old [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set new [cut_back $layer {*}$old]
    if { $new ne $old } {
      utl::info FLW 805 [format "VSS strap on %s cut back to (%.2f %.2f) (%.2f %.2f)" [$layer getName] \
        {*}[lmap value $new { expr { $value / double($dbu) } }]]
      odb::dbSBox_destroy $shape
      odb::dbSBox_create $swire $layer {*}$new STRIPE
      incr trimmed
    }
  }
}

# The grid's straps are also the die's supply pins, so the pin shape of the strap is cut back
# alike. A pin holds several shapes, the supply pads' among them, and every other shape is
# kept as it was.
set vss_term [$block findBTerm VSS]
foreach bpin [$vss_term getBPins] {
  set shapes {}
  set cut 0
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set new [expr { [string match TopMetal* [$layer getName]] ? [cut_back $layer {*}$old] : $old }]
    if { $new ne $old } {
      incr cut
    }
    lappend shapes [concat [list $layer] $new]
  }
  if { $cut } {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new_pin [odb::dbBPin_create $vss_term]
    foreach shape $shapes {
      odb::dbBox_create $new_pin {*}$shape
    }
    $new_pin setPlacementStatus $status
    incr trimmed $cut
  }
}
utl::info FLW 806 "$trimmed VSS strap ends and pin shapes cut back"

if { [llength $changed] } {
  global_route -start_incremental
  foreach net [lsort -unique $changed] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
}
route_and_extract 7_last_eco
