set stage_input 7_eco.odb
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

# supply notches on Metal5
# A rail's stacked via lands on Metal5 0.18 um from the Metal5 strap of the same net above it,
# closer than the layer's spacing (M5.b), because the straps sit 0.7 um lower than the grid
# intends. Each such gap between two shapes of one supply net is filled.
proc via_master { via } {
  return [expr { [$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia] }]
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
set min_space [$metal5 getSpacing]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        foreach via_box [[via_master $shape] getBoxes] {
          if { [$via_box getTechLayer] eq $metal5 } {
            lappend boxes [list [expr { $x + [$via_box xMin] }] [expr { $y + [$via_box yMin] }] \
              [expr { $x + [$via_box xMax] }] [expr { $y + [$via_box yMax] }]]
          }
        }
      } elseif { [$shape getTechLayer] eq $metal5 } {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set by_bottom [dict create]
  foreach box $boxes {
    dict lappend by_bottom [expr { [lindex $box 1] / $dbu }] $box
  }
  set bridge_wire [odb::dbSWire_create $net ROUTED]
  set bridges [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach key [list [expr { $y2 / $dbu }] [expr { $y2 / $dbu + 1 }]] {
      if { ![dict exists $by_bottom $key] } {
        continue
      }
      foreach other [dict get $by_bottom $key] {
        lassign $other ox1 oy1 ox2 oy2
        set gap [expr { $oy1 - $y2 }]
        set left [expr { max($x1, $ox1) }]
        set right [expr { min($x2, $ox2) }]
        if { $gap > 0 && $gap < $min_space && $right > $left
             && ![dict exists $bridges [list $left $y2 $right $oy1]] } {
          odb::dbSBox_create $bridge_wire $metal5 $left $y2 $right $oy1 STRIPE
          dict set bridges [list $left $y2 $right $oy1] 1
        }
      }
    }
  }
  utl::info FLW 902 "[dict size $bridges] Metal5 gaps on $net_name filled"
}

# overlapping via arrays
# Where a core strap meets the ring beside a pad connection, pdngen puts two TopVia2 arrays of
# one net over each other at different pitches, and their cuts merge into shapes of the wrong
# size (TV2.a, TV2.b). The smaller array goes, since the metal above and below is joined.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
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
  utl::info FLW 903 "$removed overlapping TopVia2 arrays removed on $net_name"
}

# VDD pad straps and the pads' TopMetal2 slots
# The grid stage copies a TopMetal2 strap from the ring 40 um into each VDD pad. The pad's own
# TopMetal2 carries two 5 um slots that run to 141.5 um from its outer edge, 1.5 um short of
# the strap's end, so the strap's edge stands 0.84 um from a slot's edge (TM2.b, 2.0 um). The
# slot's last part under the strap's end is filled across its width, and the slot then ends
# in a straight edge. Slot places, in the pad's own coordinates, are those of the kit's
# sg13g2_IOPadVdd layout (x 25.83 to 30.83 and 49.16 to 54.17 um, y 3 to 141.5 um).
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
set vdd [$block findNet VDD]
set slot_wire [odb::dbSWire_create $vdd ROUTED]
set slot_fills 0
set core_box [$block getCoreArea]
set core_x [expr { ([$core_box xMin] + [$core_box xMax]) / 2 }]
set core_y [expr { ([$core_box yMin] + [$core_box yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_IOPadVdd" } {
    continue
  }
  foreach slot_x {{25.83 30.83} {49.16 54.17}} {
    lassign $slot_x sx1 sx2
    lassign [place_rect $inst [expr { round($sx1 * $dbu) }] [expr { round(3.0 * $dbu) }] \
      [expr { round($sx2 * $dbu) }] [expr { round(141.5 * $dbu) }]] x1 y1 x2 y2
    set along_x [expr { ($x2 - $x1) > ($y2 - $y1) }]
    foreach swire [$vdd getSWires] {
      if { $swire eq $slot_wire } {
        continue
      }
      foreach shape [$swire getWires] {
        if { [$shape isVia] || [$shape getTechLayer] ne $top_metal2
             || [$shape xMin] >= $x2 || [$shape xMax] <= $x1
             || [$shape yMin] >= $y2 || [$shape yMax] <= $y1 } {
          continue
        }
        # from the strap's end in the pad to the slot's end on the core side, where the end
        # lies along the slot
        set end [expr { $along_x ? ($core_x > $x2 ? [$shape xMin] : [$shape xMax])
                                 : ($core_y > $y2 ? [$shape yMin] : [$shape yMax]) }]
        if { $end <= ($along_x ? $x1 : $y1) || $end >= ($along_x ? $x2 : $y2) } {
          continue
        }
        if { $along_x } {
          if { $core_x > $x2 } {
            set fill [list [$shape xMin] $y1 $x2 $y2]
          } else {
            set fill [list $x1 $y1 [$shape xMax] $y2]
          }
        } else {
          if { $core_y > $y2 } {
            set fill [list $x1 [$shape yMin] $x2 $y2]
          } else {
            set fill [list $x1 $y1 $x2 [$shape yMax]]
          }
        }
        lassign $fill fx1 fy1 fx2 fy2
        if { $fx2 > $fx1 && $fy2 > $fy1 } {
          odb::dbSBox_create $slot_wire $top_metal2 {*}$fill STRIPE
          incr slot_fills
        }
      }
    }
  }
}
utl::info FLW 904 "$slot_fills VDD pad slot ends filled on TopMetal2"

# metal fill
# Fill shapes go into the database so that the routing check sees them. The keep-out gets
# none, because the monitor's cell brings its own.
density_fill -rules $::env(FILL_CONFIG)
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "Metal1" } {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout left bottom right top
set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if { [$rect xMax] > $left && [$rect xMin] < $right && [$rect yMax] > $bottom && [$rect yMin] < $top } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 901 "$removed fill shapes removed from the keep-out"
global_connect

# final views
write_db $flow_build/8_final.odb
write_def $flow_build/8_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_build/8_final.v
write_sdc -no_timestamp $flow_build/8_final.sdc
