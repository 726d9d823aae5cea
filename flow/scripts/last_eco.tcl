set stage_input 7_eco.odb
set script_dir [file dirname [info script]]
source $script_dir/timed_stage.tcl
source $script_dir/detailed_route.tcl
source $script_dir/sram_antennas.tcl

# the cell that drives a net
proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 810 "[$net getName] has no driver"
}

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
  set inverter [output_driver [[$inst findITerm CLK] getNet]]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
    utl::error FLW 802 "[$inst getName] has no clock inverter of its own"
  }
  set sink [$inverter findITerm A]
  set driver [[output_driver [$sink getNet]] getName]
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

global_route -start_incremental

# TDO registers against the TCK pad
# TDO leaves on the falling TCK edge, and its budget runs from the TCK pin through the TCK
# pad, the registers' own clock inverters, the TDO and TDO enable registers and their output
# buffers to the TDO pad. The clock tree stage places the registers beside the TDO pad, which
# leaves about 100 um of wire on the TCK pad's output, the slowest and most load-sensitive
# stage of the path (about 2 ps a fF). Here each inverter, its register and the buffer after
# it go into a row of their own at the core's edge, from the TCK pad's output pin towards the
# TDO pad, so that the TCK pad's output net is the short rise to the core that the register
# tree's driver needs anyway, and the long wire to the TDO pad is driven by the buffer. The
# rest of the routed database stays as it was: only these cells move, with every other cell
# locked while they are legalized.
set tck_pin [[$block findInst u_pad_jtag_tck] findITerm p2c]
set tck_net [$tck_pin getNet]
set tdo_pad [$block findInst u_pad_jtag_tdo]
set tdo_rows {}
foreach { pattern pad_pin } { {*u_jtag_tap/tdo$_DFF_*} c2p {*u_jtag_tap/tdo_enable$_DFF_*} c2p_en } {
  set registers {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend registers $inst
    }
  }
  if { [llength $registers] != 1 } {
    utl::error FLW 811 "expected one register $pattern, found [llength $registers]"
  }
  set register [lindex $registers 0]
  set inverter [output_driver [[$register findITerm CLK] getNet]]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $tck_net } {
    utl::error FLW 812 "[$register getName] is not clocked by an inverter of its own on the TCK pad's output"
  }
  set row [list $inverter $register]
  set buffer [output_driver [[$tdo_pad findITerm $pad_pin] getNet]]
  if { $buffer ne $register } {
    if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] ||
         [[$buffer findITerm A] getNet] ne [[$register findITerm Q] getNet] } {
      utl::error FLW 813 "the TDO pad's $pad_pin is driven by [$buffer getName], neither [$register getName] nor a buffer after it"
    }
    lappend row $buffer
  }
  lappend tdo_rows $row
}
lassign [$tck_pin getAvgXY] found tck_x tck_y
if { !$found } {
  utl::error FLW 814 "the TCK pad's output pin has no shape"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set first_x [expr { [$core xMin] + round(double($tck_x - [$core xMin]) / $site_width) * $site_width }]
set targets {}
set row_index 0
foreach row $tdo_rows {
  set x $first_x
  set y [expr { [$core yMin] + $row_index * $row_height }]
  foreach inst $row {
    $inst setLocation $x $y
    lappend targets [list $inst $x $y]
    set x [expr { $x + [[$inst getMaster] getWidth] }]
  }
  incr row_index
}

# Only the given cells move; every other placed cell is locked while they are legalized.
proc legalize_cells { moving } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# The router mends the nets whose pins moved or changed.
proc reroute_nets { nets } {
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
}

remove_fillers
legalize_cells [lmap target $targets { lindex $target 0 }]
foreach target $targets {
  lassign $target inst x y
  lassign [$inst getLocation] placed_x placed_y
  set shift [expr { (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu) }]
  utl::info FLW 815 [format "%s (%s) at %.2f %.2f, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr { $placed_x / double($dbu) }] [expr { $placed_y / double($dbu) }] $shift]
  if { $shift > 10 } {
    utl::error FLW 816 "[$inst getName] was legalized [format %.1f $shift] um from its place beside the TCK pad"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      lappend changed $net
    }
  }
}
reroute_nets $changed
route_and_extract 7_last_eco_tdo

# diodes at the SRAM inputs
# The routing stages' antenna repair works from OpenROAD's check, which leaves out the metal
# inside the SRAM (sram_antennas.tcl). Each SRAM input whose ratio with that metal counted
# is above the kit's limit less the flow's antenna margin gets a diode beside its pin. They
# are placed and routed after the moves above, in a route of their own, so that the TDO
# path keeps the wiring that the first route gave it. The stage reports the highest ratios
# again once the router has mended the nets.
set sram_ratios [sram_input_ratios]
report_sram_input_ratios $sram_ratios 16
set diode_limit [expr { $::sram_plain_limit * (1 - $::env(ANTENNA_RATIO_MARGIN) / 100.0) }]
global_route -start_incremental
set diodes [place_sram_input_diodes $sram_ratios $diode_limit]
remove_fillers
legalize_cells $diodes
set diode_nets {}
foreach diode $diodes {
  report_sram_input_diode $diode
  lappend diode_nets [[$diode findITerm A] getNet]
}
reroute_nets $diode_nets
route_and_extract 7_last_eco
report_sram_input_ratios [sram_input_ratios] 8
