set stage_input 7_repair.odb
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
