set stage_input $::env(IR_ODB)
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

# estimated power
# The SRAMs share their budget equally, and the logic's budget is spread over the standard
# cells by area, until the workload's measured power replaces both.
set sram_watts [expr { $::env(IR_SRAM_POWER_MW) * 1e-3 }]
set logic_watts [expr { $::env(IR_LOGIC_POWER_MW) * 1e-3 }]
set srams {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" } {
    lappend srams $inst
  } elseif { [$master getType] eq "CORE" && ![string match sg13g2_fill_* [$master getName]] } {
    set area [expr { [$master getWidth] * double([$master getHeight]) }]
    lappend cells [list $inst $area]
    set cell_area [expr { $cell_area + $area }]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $sram_watts / [llength $srams] }]
}
foreach cell $cells {
  lassign $cell inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $logic_watts * $area / $cell_area }]
}

# one source on each supply pad, where the ring's TopMetal2 strap enters it
set supply_volts $::env(IR_SUPPLY_VOLTS)
set figures [open $flow_build/ir_figures.txt w]
foreach {net_name pad_master volts} [list VDD sg13g2_IOPadVdd $supply_volts VSS sg13g2_IOPadVss 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set source_file $flow_build/ir_sources_$net_name.loc
  set sources [open $source_file w]
  set pads 0
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2" } {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $pad_master } {
      continue
    }
    set pad [$inst getBBox]
    set best {}
    set best_area 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      set x1 [expr { max($x1, [$pad xMin]) }]
      set y1 [expr { max($y1, [$pad yMin]) }]
      set x2 [expr { min($x2, [$pad xMax]) }]
      set y2 [expr { min($y2, [$pad yMax]) }]
      if { $x2 > $x1 && $y2 > $y1 && ($x2 - $x1) * double($y2 - $y1) > $best_area } {
        set best [list $x1 $y1 $x2 $y2]
        set best_area [expr { ($x2 - $x1) * double($y2 - $y1) }]
      }
    }
    if { $best eq "" } {
      utl::error FLW 804 "no TopMetal2 strap of $net_name reaches pad [$inst getName]"
    }
    lassign $best x1 y1 x2 y2
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr { ($x1 + $x2) / 2.0 / $dbu }] \
      [expr { ($y1 + $y2) / 2.0 / $dbu }] [expr { min($x2 - $x1, $y2 - $y1) / double($dbu) }] $volts]
    incr pads
  }
  close $sources
  utl::info FLW 801 "$net_name: $pads sources at its pads"

  analyze_power_grid -net $net_name -vsrc $source_file \
    -voltage_file $flow_build/ir_$net_name.csv -error_file $flow_build/ir_$net_name.rpt

  # worst drop at a cell's supply pin
  set voltages [open $flow_build/ir_$net_name.csv]
  gets $voltages
  set drop 0.0
  while { [gets $voltages line] >= 0 } {
    set drop [expr { max($drop, abs([lindex [split $line ,] 5] - $volts)) }]
  }
  close $voltages
  set drop_mv [expr { $drop * 1e3 }]
  set drop_pct [expr { 100.0 * $drop / $supply_volts }]
  utl::info FLW 803 [format "%s static drop %.2f mV, %.3f%% of %.2f V" $net_name $drop_mv $drop_pct $supply_volts]
  puts $figures [format "%s_drop_mv %.2f" $net_name $drop_mv]
  puts $figures [format "%s_drop_pct %.3f" $net_name $drop_pct]
}
close $figures
