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
