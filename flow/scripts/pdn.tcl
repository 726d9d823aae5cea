set stage_input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps
# The ring sits in the 40 um gap between core and pads and is joined to every VDD and VSS
# pad. TopMetal1 and TopMetal2 straps cross the whole core, the keep-out included, and the
# rails reach TopMetal1 through stacked vias.
# The VDD and VSS rings are 10 um wide and run side by side along each whole side of the core,
# so they stand ring_spacing_um apart: the kit's TM2.bR asks 5.0 um between TopMetal2 lines
# where one is wider than 5.0 um over a parallel run of more than 50 um. The TopMetal1 sides
# keep the same spacing, so that the ring's corners meet square.
set ring_spacing_um 5.0
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings $ring_spacing_um \
  -core_offsets 4.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring

# Metal5 straps over the cells
# Each strap runs along the middle of a row, 1.19 um from the rails on either side. The
# Metal5 landing of a rail's stacked via needs that much room, and a wider strap, or one on
# a rail, takes the stack's place, so pdngen leaves the rail unconnected and fails in channel
# repair (PDN-0179). pdngen measures the offset to a strap's centre line: an offset of 1.19 um
# put the straps 0.7 um low, 0.18 um from the rails' via landings (M5.b).
set row_height 3.78
set m5_width 1.4
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch [expr { 14 * $row_height }] \
  -spacing [expr { 7 * $row_height - $m5_width }] -offset [expr { $row_height / 2 }] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across the Metal4 supply stripes
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# process monitor: supply pins on TopMetal1, reached from the TopMetal2 straps
define_pdn_grid -name monitor -macro -cells process_monitor -voltage_domains CORE
add_pdn_connect -grid monitor -layers {TopMetal1 TopMetal2}

pdngen

proc via_master { via } {
  return [expr { [$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia] }]
}

# straps to the VDD pads
# pdngen joins a pad over its top pin layer only where a layer above that is free. The VDD
# pad's core supply reaches TopMetal2, so pdngen leaves it to the straps of its neighbours
# along the pad ring. Each VDD pad gets a copy of the nearest such strap, with its vias,
# moved into the pad clear of the pad's own VSS strap.
#
# The pad's own TopMetal2 carries two 5 um slots that run to 141.5 um from its outer edge.
# A copied strap reaching into a slot's length leaves a sliver of the slot beside its edge
# (TM2.b, 2.0 um), so a copy on TopMetal2 ends SLOT_CLEARANCE short of the slots' ends. The
# slot places, in the pad's own coordinates, are those of the kit's sg13g2_IOPadVdd layout
# (x 25.83 to 30.83 and 49.16 to 54.17 um, y 3 to 141.5 um).
# A via is copied only where it lies on the copy as cut back. The model's TopVia2 array on
# the pad's TopMetal1 pin is 18 um long and would reach 1.3 um into the slot's end past the
# cut-back copy (a 0.84 um notch, TM2.b, at each VDD pad of run release_1_0); the pad joins
# that pin to its TopMetal2 with its own TopVia2, and the copy overlaps the pad's TopMetal2
# beyond the slots.
set slot_clearance [expr { round(3.0 * $dbu) }]
set top_metal2 [$tech findLayer TopMetal2]
proc place_rect { inst x1 y1 x2 y2 } {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set points {}
  foreach {x y} [list $x1 $y1 $x2 $y2 0 0 $w $h] {
    switch [$inst getOrient] {
      R0 { lappend points $x $y }
      R90 { lappend points [expr { -$y }] $x }
      R180 { lappend points [expr { -$x }] [expr { -$y }] }
      R270 { lappend points $y [expr { -$x }] }
      MY { lappend points [expr { -$x }] $y }
      MX { lappend points $x [expr { -$y }] }
      MXR90 { lappend points $y $x }
      MYR90 { lappend points [expr { -$y }] [expr { -$x }] }
    }
  }
  lassign $points ax ay bx by cx cy dx dy
  set box [$inst getBBox]
  set shift_x [expr { [$box xMin] - min($cx, $dx) }]
  set shift_y [expr { [$box yMin] - min($cy, $dy) }]
  return [list [expr { min($ax, $bx) + $shift_x }] [expr { min($ay, $by) + $shift_y }] \
    [expr { max($ax, $bx) + $shift_x }] [expr { max($ay, $by) + $shift_y }]]
}
proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}
proc overlaps_box { ax1 ay1 ax2 ay2 x1 y1 x2 y2 } {
  return [expr { $ax1 < $x2 && $ax2 > $x1 && $ay1 < $y2 && $ay2 > $y1 }]
}
set io_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "PAD" || [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend io_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_box [$block getCoreArea]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set pad_straps {}
set pad_copies {}
set vdd_vias {}
foreach swire [$vdd getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape isVia] } {
      lappend vdd_vias $shape
    } elseif { [string match TopMetal* [[$shape getTechLayer] getName]] && ![overlaps $shape \
                 [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] } {
      foreach io $io_boxes {
        if { [overlaps $shape {*}$io] } {
          lappend pad_straps $shape
          break
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_IOPadVdd" } {
    continue
  }
  set pad [$inst getBBox]
  set across_x [expr { [$pad xMax] <= [$core_box xMin] || [$pad xMin] >= [$core_box xMax] }]

  # nearest strap on the same side
  set model ""
  set distance 1e12
  foreach strap $pad_straps {
    if { $across_x } {
      set same_side [expr { [$strap xMin] < [$pad xMax] && [$strap xMax] > [$pad xMin] }]
      set gap [expr { abs([$strap yMin] - [$pad yMin]) }]
    } else {
      set same_side [expr { [$strap yMin] < [$pad yMax] && [$strap yMax] > [$pad yMin] }]
      set gap [expr { abs([$strap xMin] - [$pad xMin]) }]
    }
    if { $same_side && $gap < $distance } {
      set model $strap
      set distance $gap
    }
  }
  if { $model eq "" } {
    utl::error FLW 150 "no strap to copy for [$inst getName]"
  }

  # a place in the pad 10 um clear of its VSS straps
  set width [expr { $across_x ? [$model getDY] : [$model getDX] }]
  set start [expr { $across_x ? [$pad yMin] : [$pad xMin] }]
  set end [expr { $across_x ? [$pad yMax] : [$pad xMax] }]
  set clearance [expr { 10 * $dbu }]
  set blockers {}
  foreach swire [$vss getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] eq [[$model getTechLayer] getName]
           && [overlaps $shape [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]] } {
        lappend blockers $shape
      }
    }
  }
  set position ""
  for { set low [expr { $start + $clearance }] } { $low + $width + $clearance <= $end } \
      { incr low [expr { $dbu }] } {
    set free 1
    foreach shape $blockers {
      if { $across_x } {
        set hit [overlaps $shape [$pad xMin] [expr { $low - $clearance }] [$pad xMax] \
          [expr { $low + $width + $clearance }]]
      } else {
        set hit [overlaps $shape [expr { $low - $clearance }] [$pad yMin] \
          [expr { $low + $width + $clearance }] [$pad yMax]]
      }
      if { $hit } {
        set free 0
      }
    }
    if { $free } {
      set position $low
      break
    }
  }
  if { $position eq "" } {
    utl::error FLW 151 "no room for a VDD strap in [$inst getName]"
  }

  set shift [expr { $position - ($across_x ? [$model yMin] : [$model xMin]) }]
  set dx [expr { $across_x ? 0 : $shift }]
  set dy [expr { $across_x ? $shift : 0 }]
  set strap [list [expr { [$model xMin] + $dx }] [expr { [$model yMin] + $dy }] \
    [expr { [$model xMax] + $dx }] [expr { [$model yMax] + $dy }]]

  # the end inside the pad stops short of the slots
  if { [$model getTechLayer] eq $top_metal2 } {
    lassign $strap sx1 sy1 sx2 sy2
    foreach slot_x {{25.83 30.83} {49.16 54.17}} {
      lassign [place_rect $inst [expr { round([lindex $slot_x 0] * $dbu) }] [expr { round(3.0 * $dbu) }] \
        [expr { round([lindex $slot_x 1] * $dbu) }] [expr { round(141.5 * $dbu) }]] x1 y1 x2 y2
      if { !([overlaps_box $x1 $y1 $x2 $y2 [expr { $sx1 - $slot_clearance }] [expr { $sy1 - $slot_clearance }] \
               [expr { $sx2 + $slot_clearance }] [expr { $sy2 + $slot_clearance }]]) } {
        continue
      }
      # the slot's end towards the core, and the strap's end beyond it
      # east and west pads take straps along x, north and south pads along y
      if { $across_x } {
        if { [$pad xMin] >= [$core_box xMax] } {
          set sx2 [expr { min($sx2, $x1 - $slot_clearance) }]
        } else {
          set sx1 [expr { max($sx1, $x2 + $slot_clearance) }]
        }
      } else {
        if { [$pad yMin] >= [$core_box yMax] } {
          set sy2 [expr { min($sy2, $y1 - $slot_clearance) }]
        } else {
          set sy1 [expr { max($sy1, $y2 + $slot_clearance) }]
        }
      }
    }
    set strap [list $sx1 $sy1 $sx2 $sy2]
  }
  set swire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $swire [$model getTechLayer] {*}$strap STRIPE
  lappend pad_copies [concat [list [$model getTechLayer]] $strap]
  set copied 0
  set left_out 0
  lassign $strap sx1 sy1 sx2 sy2
  foreach via $vdd_vias {
    set master [expr { [$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia] }]
    if { [overlaps $via [$model xMin] [$model yMin] [$model xMax] [$model yMax]]
         && [$model getTechLayer] in [list [$master getTopLayer] [$master getBottomLayer]] } {
      if { [$via xMin] + $dx < $sx1 || [$via xMax] + $dx > $sx2
           || [$via yMin] + $dy < $sy1 || [$via yMax] + $dy > $sy2 } {
        incr left_out
        continue
      }
      lassign [$via getViaXY] x y
      odb::dbSBox_create $swire $master [expr { $x + $dx }] [expr { $y + $dy }] STRIPE
      incr copied
    }
  }
  utl::info FLW 152 "[$inst getName]: strap on [[$model getTechLayer] getName] with $copied vias\
    ($left_out off the cut-back copy left out), from\
    ([join [lmap v $strap { expr { $v / double($dbu) } }] { }])"
}

# VSS strap ends under a VDD pad strap
# The copies lie clear of the VSS shapes inside their pads, but not of the VSS core straps,
# whose ends pdngen runs over the outer (VDD) ring to the ring's edge. On the 2700 um die
# such an end lay under the copy for u_pad_vdd_e0, a VDD to VSS short. A VSS strap end that
# overlaps a copy is cut back to RING_SPACING short of it, so that it ends on its own ring.
# The straps are also the die's supply pins, so the strap's pin shape is cut back alike; a
# pin holds several shapes, the supply pads' among them, and every other shape is kept.
set ring_spacing [expr { round($ring_spacing_um * $dbu) }]
proc cut_back { layer x1 y1 x2 y2 } {
  global pad_copies core_box ring_spacing
  foreach copy $pad_copies {
    lassign $copy copy_layer cx1 cy1 cx2 cy2
    if { $copy_layer ne $layer || $cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1 } {
      continue
    }
    if { $cx1 >= [$core_box xMax] } {
      set x2 [expr { $cx1 - $ring_spacing }]
    } elseif { $cx2 <= [$core_box xMin] } {
      set x1 [expr { $cx2 + $ring_spacing }]
    } elseif { $cy1 >= [$core_box yMax] } {
      set y2 [expr { $cy1 - $ring_spacing }]
    } elseif { $cy2 <= [$core_box yMin] } {
      set y1 [expr { $cy2 + $ring_spacing }]
    } else {
      utl::error FLW 154 "VDD pad strap at ([expr { $cx1 / double($::dbu) }]\
        [expr { $cy1 / double($::dbu) }]) reaches into the core"
    }
  }
  return [list $x1 $y1 $x2 $y2]
}
set trimmed 0
foreach swire [$vss getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape isVia] || ![string match TopMetal* [[$shape getTechLayer] getName]] } {
      continue
    }
    set layer [$shape getTechLayer]
    set old [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set new [cut_back $layer {*}$old]
    if { $new ne $old } {
      utl::info FLW 155 [format "VSS strap on %s cut back to (%.2f %.2f) (%.2f %.2f)" [$layer getName] \
        {*}[lmap value $new { expr { $value / double($dbu) } }]]
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      odb::dbSBox_create $swire $layer {*}$new $type
      incr trimmed
    }
  }
}
set pin_shapes 0
set pin_count 0
foreach bpin [[$block findBTerm VSS] getBPins] {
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
    set new_pin [odb::dbBPin_create [$block findBTerm VSS]]
    foreach shape $shapes {
      odb::dbBox_create $new_pin {*}$shape
    }
    $new_pin setPlacementStatus $status
    incr pin_shapes $cut
  }
  incr pin_count [llength $shapes]
}
utl::info FLW 156 "$trimmed VSS strap ends and $pin_shapes of $pin_count VSS pin shapes cut back"

# one TopVia2 array for each crossing
# Where a core strap meets the ring beside a pad connection, pdngen (or a VDD pad strap's
# copied vias) puts two TopVia2 arrays of one net over each other at different pitches, and
# their cuts would merge into shapes of the wrong size (TV2.a, TV2.b). The smaller array goes, since the metal above and below is joined.
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] && [[via_master $shape] getTopLayer] eq $top_metal2 } {
        lappend vias [list $shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [expr { double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin]) }]]
      }
    }
  }
  array unset gone
  set removed 0
  foreach first $vias {
    lassign $first via x1 y1 x2 y2 area
    foreach second $vias {
      lassign $second other ox1 oy1 ox2 oy2 other_area
      if { $other eq $via || [info exists gone($via)] || [info exists gone($other)]
           || $ox1 >= $x2 || $ox2 <= $x1 || $oy1 >= $y2 || $oy2 <= $y1
           || [$other getViaXY] eq [$via getViaXY] } {
        continue
      }
      set smaller [expr { $area < $other_area ? $via : $other }]
      set gone($smaller) 1
      odb::dbSBox_destroy $smaller
      incr removed
    }
  }
  utl::info FLW 153 "$removed overlapping TopVia2 arrays removed on $net_name"
}

write_db $flow_build/3_pdn.odb
