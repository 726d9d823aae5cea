set stage_input $::env(CHECK_ODB)
set check_mode $::env(CHECK_MODE)
if { $check_mode ne "layout" } {
  set sdc_file $::env(SDC_DIR)/$check_mode.sdc
}
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

set failures 0
proc fail { id message } {
  utl::warn FLW $id $message
  incr ::failures
}

if { $check_mode ne "layout" } {
  # constraints that match nothing
  # Every object query that finds nothing prints a warning, so the mode's SDC must read
  # without one.
  foreach line [split $sdc_log "\n"] {
    if { [regexp {^\[(WARNING|ERROR) STA-} $line] } {
      fail 501 "$check_mode SDC: $line"
    }
  }

  # unconstrained endpoints and unclocked registers
  # Analog pads and the ports that carry a generated clock have no timing of their own.
  set untimed $::env(UNTIMED_PORTS)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend untimed [get_full_name $source]
    }
  }
  tee -variable setup_log -quiet { check_setup -verbose -unconstrained_endpoints -no_clock }
  set heading ""
  foreach line [split $setup_log "\n"] {
    if { [regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading] } {
      continue
    }
    set name [string trim $line]
    if { $heading eq "" || $name eq "" || $name in $untimed } {
      continue
    }

    # A synchroniser's first stage behind an asynchronous input is bounded by the SDC's
    # set_max_delay alone, which check_setup does not count as a constraint.
    set bounded 0
    set pins [get_pins -quiet $name]
    if { [llength $pins] > 0 } {
      set bounded 1
      foreach start [get_fanin -to $pins -startpoints_only] {
        if { [get_full_name $start] ni $::env(ASYNCHRONOUS_INPUTS) } {
          set bounded 0
        }
      }
    }
    if { !$bounded } {
      fail 502 "$check_mode: $heading: $name"
    }
  }
} else {
  # macros: placed, on the grid, inside the core, apart, and out of the keep-out
  proc box { object } {
    set rect [$object getBBox]
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  proc inside { inner outer } {
    lassign $inner x1 y1 x2 y2
    lassign $outer left bottom right top
    return [expr { $x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top }]
  }
  proc overlap { first second } {
    lassign $first a1 b1 a2 b2
    lassign $second c1 d1 c2 d2
    return [expr { min($a2, $c2) > max($a1, $c1) && min($b2, $d2) > max($b1, $d1) }]
  }
  set grid [$tech getManufacturingGrid]
  set core_rect [$block getCoreArea]
  set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # The keep-out is the floorplan's Metal1 obstruction.
  set keepout {}
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] eq "Metal1" } {
      set keepout [box $obstruction]
    }
  }
  if { $keepout eq "" } {
    fail 510 "no keep-out obstruction on Metal1"
    set keepout {0 0 0 0}
  }

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set rect [box $inst]
    lassign $rect x1 y1 x2 y2
    set monitor [expr { [[$inst getMaster] getName] eq "process_monitor" }]
    if { ![$inst isFixed] } {
      fail 511 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if { $x1 % $grid || $y1 % $grid || $x2 % $grid || $y2 % $grid } {
      fail 512 "macro $name is off the manufacturing grid"
    }
    if { !$monitor && (($x1 - [lindex $core 0]) % $site_width || ($y1 - [lindex $core 1]) % $row_height) } {
      fail 513 "macro $name is off the site and row grid"
    }
    if { ![inside $rect $core] } {
      fail 514 "macro $name lies outside the core"
    }
    if { $monitor && ![inside $rect $keepout] } {
      fail 515 "the process monitor lies outside the keep-out"
    }
    if { !$monitor && [overlap $rect $keepout] } {
      fail 516 "macro $name enters the keep-out"
    }
    foreach other $macros {
      if { [$other getId] > [$inst getId] && [overlap $rect [box $other]] } {
        fail 517 "macro $name overlaps [$other getName]"
      }
    }
  }

  # supply: every supply pin on its net, every net in one piece
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        fail 520 "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif { [$net getSigType] ne $type } {
        fail 521 "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
      }
    }
  }
  foreach net_name {VDD VSS} {
    if { [catch { check_power_grid -net $net_name } message] } {
      fail 522 "$net_name grid: $message"
    }
  }
  utl::info FLW 530 "[llength $macros] macros checked, keep-out from\
    ([expr { [lindex $keepout 0] / double($dbu) }] [expr { [lindex $keepout 1] / double($dbu) }])"
}

if { $failures > 0 } {
  utl::error FLW 599 "$failures $check_mode checks failed"
}
utl::info FLW 598 "$check_mode checks passed"
