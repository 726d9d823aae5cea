set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set halo $::env(MACRO_HALO)
set scale [expr { double($core_side) / $::env(TRIAL_CORE_SIDE) }]
set site_width 0.48
set row_height 3.78

# macros by unit and index
set context_macros [dict create]
set survivor_macros [dict create]
set monitor NULL
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master_name eq "process_monitor" } {
    set monitor $inst
  } elseif { $master_name eq $sram_master } {
    if { ![regexp {.*\[(\d+)} $name -> index] } {
      utl::error FLW 201 "no macro index in $name"
    }
    if { [string match -nocase *context* $name] } {
      dict set context_macros $index $inst
    } elseif { [string match -nocase *survivor* $name] } {
      dict set survivor_macros $index $inst
    } else {
      utl::error FLW 202 "$name is neither a context nor a survivor macro"
    }
  }
}
if { [dict size $context_macros] != 3 || [dict size $survivor_macros] != 8 || $monitor eq "NULL" } {
  utl::error FLW 203 "expected 3 context macros, 8 survivor macros and the monitor, found\
    [dict size $context_macros], [dict size $survivor_macros] and [expr { $monitor ne "NULL" }]"
}

# rows face 100 um logic channels in pairs, pins towards the channel
# Channel centres and the spine scale with the core, while channel and spine widths stay.
set channel_width 100.0
set spine_width 140.0
set spine_centre [expr { 1023.0 * $scale }]
set sram_width [expr { [$sram_master_obj getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master_obj getHeight] / double($dbu) }]
set column_x [dict create \
  W [expr { $spine_centre - $spine_width / 2 - $sram_width }] \
  E [expr { $spine_centre + $spine_width / 2 }]]
set floorplan {
  1 417 {survivor 5 W survivor 6 E} {survivor 4 W survivor 7 E}
  2 811 {survivor 2 W survivor 1 E} {survivor 3 W survivor 0 E}
  3 1205 {context 0 W context 1 E} {context 2 W}
}

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

set macro_rows {}
foreach {channel centre below above} $floorplan {
  set centre [expr { $centre * $scale }]
  set lower_y [snap [expr { $centre - $channel_width / 2 - $sram_height }] $row_height]
  set upper_y [snap [expr { $centre + $channel_width / 2 }] $row_height]
  foreach {placement y orient} [list $below $lower_y MX $above $upper_y R0] {
    foreach {unit index column} $placement {
      set inst [dict get [set ${unit}_macros] $index]
      set x [snap [dict get $column_x $column] $site_width]
      $inst setOrient $orient
      $inst setLocation [expr { round(($core_x + $x) * $dbu) }] [expr { round(($core_y + $y) * $dbu) }]
      $inst setPlacementStatus FIRM
      lappend macro_rows [list [$inst getName] $unit $index $channel $column $orient]
    }
  }
}

# process monitor in the north-east corner of the keep-out
set monitor_master [$monitor getMaster]
if { [$monitor_master getWidth] > ($core_right - $keepout_x) * $dbu
     || [$monitor_master getHeight] > ($core_top - $keepout_y) * $dbu } {
  utl::error FLW 204 "process_monitor does not fit the keep-out"
}
$monitor setOrient R0
$monitor setLocation [expr { round($core_right * $dbu) - [$monitor_master getWidth] }] \
  [expr { round($core_top * $dbu) - [$monitor_master getHeight] }]
$monitor setPlacementStatus FIRM

# keep-out: no cells, and no wires below TopMetal1
# The row under the keep-out stays empty too, because its upper rail would cross the edge.
set keepout [list [expr { round($keepout_x * $dbu) }] [expr { round($keepout_y * $dbu) }] \
  [expr { round($core_right * $dbu) }] [expr { round($core_top * $dbu) }]]
odb::dbBlockage_create $block [lindex $keepout 0] [expr { round(($keepout_y - $row_height) * $dbu) }] \
  [lindex $keepout 2] [lindex $keepout 3]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}
# A margin round the keep-out on Metal3 to Metal5. With obstructions on the edge alone, the
# detailed router set a TopVia1 whose Metal5 landing reached 0.33 um into the keep-out beside
# the monitor's PAD_B net (runs/signoff_first.rst); 2 um keeps landings clear of it. Metal1
# and Metal2 keep the exact edge: cells stand up to the keep-out's west and south edges and
# reach their pins from Metal2, and later stages find the keep-out by its Metal1 obstruction.
set keepout_margin [expr { round(2.0 * $dbu) }]
foreach layer_name {Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr { [lindex $keepout 0] - $keepout_margin }] [expr { [lindex $keepout 1] - $keepout_margin }] \
    [expr { [lindex $keepout 2] + $keepout_margin }] [expr { [lindex $keepout 3] + $keepout_margin }]
}

# halos and rows
# The 20 um gaps between the backs of stacked rows fall inside the halos and get no rows.
foreach inst [concat [dict values $context_macros] [dict values $survivor_macros] $monitor] {
  set halo_dbu [expr { round($halo * $dbu) }]
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set macro_report [open $flow_build/macro_placement.txt w]
foreach row $macro_rows {
  puts $macro_report [join $row " "]
}
close $macro_report
