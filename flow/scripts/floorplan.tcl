set stage_input netlist
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

# netlist clean-up
# ABC's buffers go, and repair after placement buffers only the nets that need it.
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# logic cells by unit, synthesis buffers left out
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set path [split [string map {\\. \x01} [$inst getName]] "/."]
  set unit [expr { [lindex $path 0] eq "u_core" && [llength $path] > 2 ? [lindex $path 1] : "(top)" }]
  dict incr unit_cells "$unit cells"
  if { [[$inst getMaster] getName] eq "sg13g2_dfrbpq_1" } {
    dict incr unit_cells "$unit flops"
  }
}
set unit_report [open $flow_build/cells_by_unit.txt w]
puts $unit_report [format "%-20s %7s %7s" unit cells flops]
foreach unit [lsort -unique [lmap key [dict keys $unit_cells] { lindex $key 0 }]] {
  set flops [expr { [dict exists $unit_cells "$unit flops"] ? [dict get $unit_cells "$unit flops"] : 0 }]
  puts $unit_report [format "%-20s %7d %7d" $unit [dict get $unit_cells "$unit cells"] $flops]
}
close $unit_report

# one tie cell for each constant pin
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# core size from the cell area
set db [ord::get_db]
proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}
set flop_area [master_area [$db findMaster sg13g2_dfrbpq_1]]
set scan_flop_area [master_area [$db findMaster $::env(SCAN_FLOP)]]
set cell_area 0.0
set cell_count 0
set flop_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if { [$master getType] eq "CORE" } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
    if { [$master getName] eq "sg13g2_dfrbpq_1" } {
      incr flop_count
    }
  } elseif { [$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" } {
    set sram_area [expr { $sram_area + $area }]
  }
}
set scan_cell_area [expr { $cell_area + $flop_count * ($scan_flop_area - $flop_area) }]
set expected_cell_area [expr { $scan_cell_area * $::env(CELL_AREA_GROWTH) }]
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set derived_side [expr { 10 * ceil(sqrt(($expected_cell_area + $sram_area) \
  / ($utilization * (1 - $::env(KEEPOUT_FRACTION)))) / 10) }]
if { $::env(CORE_SIDE) eq "derived" } {
  set core_side $derived_side
} else {
  set core_side $::env(CORE_SIDE)
}
set core_origin [expr { $::env(SEAL_AND_BOND) + $::env(PAD_LENGTH) + $::env(CORE_GAP) }]
set die_side [expr { $core_side + 2 * $core_origin }]

set figures [open $flow_build/floorplan_figures.txt w]
foreach {label value} [list \
    logic_cells $cell_count flops $flop_count cell_area_um2 [format %.0f $cell_area] \
    scan_cell_area_um2 [format %.0f $scan_cell_area] \
    expected_cell_area_um2 [format %.0f $expected_cell_area] sram_area_um2 [format %.0f $sram_area] \
    derived_core_side_um $derived_side core_side_um $core_side die_side_um $die_side] {
  puts $figures "$label $value"
  utl::info FLW 1 "$label $value"
}
close $figures

# outline and tracks
# The core takes whole rows and sites, never fewer than the side asks for, and starts on the
# row grid just above the pad ring gap.
set core_x [expr { ceil($core_origin / 0.48) * 0.48 }]
set core_y [expr { ceil($core_origin / 3.78) * 3.78 }]
set core_right [expr { $core_x + ceil($core_side / 0.48) * 0.48 }]
set core_top [expr { $core_y + ceil($core_side / 3.78) * 3.78 }]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y $core_right $core_top]

set keepout_side [expr { sqrt(($core_right - $core_x) * ($core_top - $core_y) * $::env(KEEPOUT_FRACTION)) }]
set keepout_x [expr { $core_x + floor(($core_right - $core_x - $keepout_side) / 0.48) * 0.48 }]
set keepout_y [expr { $core_y + floor(($core_top - $core_y - $keepout_side) / 3.78) * 3.78 }]
utl::info FLW 2 "core ($core_x $core_y) ($core_right $core_top), keep-out from ($keepout_x $keepout_y)"

# Tracks on the cells' own grid (0.48 across, 0.42 up) from the core origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset [expr { round(fmod($core_x + 1e-6, 0.48) * 1000) / 1000.0 }] -x_pitch 0.48 \
    -y_offset [expr { round(fmod($core_y + 1e-6, 0.42) * 1000) / 1000.0 }] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $script_dir/pads.tcl
source $script_dir/macros.tcl

# scan flops go in before the power grid, which the swap does not survive
source $script_dir/scan_replace.tcl
global_connect

write_db $flow_build/2_floorplan.odb
