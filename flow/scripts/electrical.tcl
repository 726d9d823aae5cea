# slew and capacitance repair on extracted routing
# repair_design judges a net by the resizer's own estimate, which on this die reads the long
# nets to the SRAMs' bottom-edge pins as clean while their extracted slews reach 0.8 ns
# against the SRAM inputs' 0.595 ns (26 misses estimated, 95 extracted, on a routed database
# of the RTL before freeze). This repair works from the timer's own list, on the parasitics
# loaded:
# - an SRAM input over its slew limit gets a buffer of its own beside it, so that the long
#   wire ends at a standard-cell input, whose limit is 2.5 ns;
# - a driver over its slew or capacitance limit, or one whose standard-cell loads are over
#   their slew limit, is swapped for a larger buffer, or, if it is a logic cell, gets a
#   buffer after it.
# Clock nets, pads and the nets from pads to ports are left alone: those carry the board
# load, far beyond the pads' Liberty limits, and a buffer there would stand between a pad and
# its bond pad. Each driver changes once, since the list is read before any change. New buffers are named from the prefix given. The
# procedure returns the names of the instances it added or changed.

proc electrical_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
  set section ""
  set violators {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string match -* $line] || [string match "Pin *" $line] } {
      continue
    }
    if { $line eq "max slew" || $line eq "max capacitance" } {
      set section [lindex $line 1]
      continue
    }
    if { [regexp {^(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+) \(VIOLATED\)$} $line \
            -> pin limit value slack] } {
      lappend violators [list $section $pin $limit $value]
      continue
    }
    utl::error FLW 760 "unread line in the slew and capacitance report: $line"
  }
  return $violators
}

proc repair_electrical { prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set seen [dict create]
  foreach violator [electrical_violators] {
    lassign $violator kind pin_name limit value
    if { [dict exists $seen pin:$pin_name] } {
      continue
    }
    dict set seen pin:$pin_name 1
    if { [get_ports -quiet $pin_name] ne "" } {
      continue
    }
    set pins [get_pins -quiet $pin_name]
    if { [llength $pins] != 1 } {
      utl::error FLW 764 "[llength $pins] pins named $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pins]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$master isPad] || [$master isBlock] && [$iterm isOutputSignal]
         || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] } {
      continue
    }
    # a standard-cell input over its limit is its driver's affair
    if { [$iterm isInputSignal] && ![$master isBlock] } {
      set pins [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"]
      if { [llength $pins] != 1 } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pins]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [dict exists $seen driver:[$iterm getId]] || [$inst isDoNotTouch] || [$master isBlock]
           || [$master isPad] } {
        continue
      }
      dict set seen driver:[$iterm getId] 1
    }
    # one change a driven net, since the list was read before any change
    set net_name [get_full_name [get_nets -of_objects $pins]]
    if { [$iterm isOutputSignal] } {
      if { [dict exists $seen net:$net_name] } {
        continue
      }
      dict set seen net:$net_name 1
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { [$iterm isInputSignal] } {
      set name ${prefix}_[llength $changed]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      lappend changed $name
      utl::info FLW 761 "$name before $pin_name ($kind [format %.3f $value] against $limit)"
    } elseif { [regexp {^sg13g2_buf_(\d+)$} [$master getName] -> size] && $size < 16 } {
      set larger [expr { $size < 8 ? "sg13g2_buf_8" : "sg13g2_buf_16" }]
      replace_cell [get_cells -of_objects $pins] $larger
      lappend changed [$inst getName]
      utl::info FLW 762 "[$inst getName] from [$master getName] to $larger ($kind at $pin_name)"
    } else {
      set name ${prefix}_[llength $changed]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pins] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      lappend changed $name
      utl::info FLW 763 "$name after $pin_name ($kind [format %.3f $value] against $limit)"
    }
  }
  return $changed
}
