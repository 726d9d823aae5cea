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
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 4.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring

# Metal5 straps over the cells
# Each strap runs along the middle of a row, 1.19 um from the rails on either side. The
# Metal5 landing of a rail's stacked via needs that much room, and a wider strap, or one on
# a rail, takes the stack's place, so pdngen leaves the rail unconnected and fails in channel
# repair (PDN-0179).
set row_height 3.78
set m5_width 1.4
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch [expr { 14 * $row_height }] \
  -spacing [expr { 7 * $row_height - $m5_width }] -offset [expr { ($row_height - $m5_width) / 2 }] \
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

# straps to the VDD pads
# pdngen joins a pad over its top pin layer only where a layer above that is free. The VDD
# pad's core supply reaches TopMetal2, so pdngen leaves it to the straps of its neighbours
# along the pad ring. Each VDD pad gets a copy of the nearest such strap, with its vias,
# moved into the pad clear of the pad's own VSS strap.
proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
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
  set swire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $swire [$model getTechLayer] [expr { [$model xMin] + $dx }] \
    [expr { [$model yMin] + $dy }] [expr { [$model xMax] + $dx }] [expr { [$model yMax] + $dy }] STRIPE
  set copied 0
  foreach via $vdd_vias {
    set master [expr { [$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia] }]
    if { [overlaps $via [$model xMin] [$model yMin] [$model xMax] [$model yMax]]
         && [$model getTechLayer] in [list [$master getTopLayer] [$master getBottomLayer]] } {
      lassign [$via getViaXY] x y
      odb::dbSBox_create $swire $master [expr { $x + $dx }] [expr { $y + $dy }] STRIPE
      incr copied
    }
  }
  utl::info FLW 152 "[$inst getName]: strap on [[$model getTechLayer] getName] with $copied vias"
}

write_db $flow_build/3_pdn.odb
