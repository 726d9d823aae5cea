# Antenna ratios at the SRAM inputs, with the metal inside the SRAM counted
#
# The SRAM's LEF gives each input the metal that joins it inside the macro (Metal2, as
# ANTENNAPARTIALMETALAREA, and its ratio to the gate as ANTENNAMAXAREACAR). OpenROAD's
# antenna check leaves that metal out: it counts only the wires of the top, so a net into an
# SRAM can pass it while the gate inside is above the kit's cumulative limit (rule Ant.b).
# The ratio here is the pin's ANTENNAMAXAREACAR plus the cumulative ratio that OpenROAD's
# check gives the pin on the highest metal at which no diffusion is joined yet (a driver or a
# diode joined through lower layers protects a metal and every metal above it).

# ANTENNAMAXAREACAR of each input pin of each block in the flow's LEFs: cars(MACRO/PIN). The
# LEFs are read as text, since the database's accessor for it takes a C++ vector that Tcl
# cannot pass.
proc sram_pin_cars { } {
  set cars [dict create]
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set pin ""
      } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      } elseif { [regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)\s+LAYER\s+\S+\s*;} $line -> car] } {
        if { $pin eq "" } {
          utl::error FLW 901 "ANTENNAMAXAREACAR outside a pin in $lef"
        }
        set key $macro/$pin
        if { ![dict exists $cars $key] || $car > [dict get $cars $key] } {
          dict set cars $key $car
        }
      }
    }
    close $file
  }
  return $cars
}

# the cumulative ratio of one pin on its highest unprotected metal, from the check's report
proc unprotected_ratio { report pin_name } {
  set in_pin 0
  set found 0
  set layer ""
  set ratio 0.0
  set cumulative ""
  foreach line [split $report \n] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set in_pin [expr { $name eq $pin_name }]
      if { $in_pin } {
        set found 1
      }
    } elseif { [regexp {^(Net:|\[[A-Z]+ ANT-)} $line] } {
      # the next net, or the check's own messages, end the pin's figures
      set in_pin 0
    } elseif { !$in_pin || [string trim $line] eq "" } {
    } elseif { [regexp {^\s*Layer:\s+(\S+)\s*$} $line -> layer] } {
      set cumulative ""
    } elseif { [regexp {^\s*Cumulative area ratio:\s+([0-9.]+)\s*$} $line -> value] } {
      set cumulative $value
    } elseif { [regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)\s*$} $line -> required] } {
      # A metal's required ratio is the plain limit until a diffusion is joined.
      if { $cumulative eq "" } {
        utl::error FLW 909 "no cumulative ratio before its limit for $pin_name on $layer"
      }
      if { [string match *Metal* $layer] && $required > 0 && $required <= $::sram_plain_limit } {
        set ratio [expr { max($ratio, $cumulative) }]
      }
    } elseif { ![regexp {^\s*(Partial area ratio|Cumulative area ratio|Required ratio):\s+[0-9.]+( \([A-Za-z ]+\))?\s*$} $line] } {
      utl::error FLW 910 "antenna report line for $pin_name not understood: $line"
    }
  }
  if { !$found } {
    utl::error FLW 902 "the antenna check gives no figures for $pin_name"
  }
  return $ratio
}

# the kit's cumulative limit without a diode (ANTENNACUMAREARATIO of the technology LEF's
# metals, and Ant.b)
set ::sram_plain_limit 200.0

# {ratio iterm} of each SRAM input, highest first
proc sram_input_ratios { } {
  set cars [sram_pin_cars]
  set block [ord::get_db_block]
  set ratios {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set key [$master getName]/[[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $cars $key] } {
        continue
      }
      tee -quiet -variable report [list check_antennas -net [$net getName] -verbose]
      set top [unprotected_ratio $report [$inst getName]/[[$iterm getMTerm] getName]]
      lappend ratios [list [expr { [dict get $cars $key] + $top }] $iterm]
    }
  }
  if { [llength $ratios] == 0 } {
    utl::error FLW 903 "no SRAM input has an ANTENNAMAXAREACAR"
  }
  return [lsort -real -decreasing -index 0 $ratios]
}

proc report_sram_input_ratios { ratios count } {
  foreach entry [lrange $ratios 0 [expr { $count - 1 }]] {
    lassign $entry ratio iterm
    utl::info FLW 904 [format "SRAM input %s/%s: antenna ratio %.1f" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $ratio]
  }
}

# A diode beside each SRAM input above the limit: at the pin's x, in the nearest row outside
# the SRAM's pin edge, for the legalizer to move to the nearest free site. Returns the diodes.
proc place_sram_input_diodes { ratios limit } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_ys [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
  set diodes {}
  foreach entry $ratios {
    lassign $entry ratio iterm
    if { $ratio <= $limit } {
      break
    }
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2 }]
    set y ""
    if { [$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax] } {
      foreach row_y $row_ys {
        if { $row_y + $row_height <= [$macro yMin] } {
          set y $row_y
        }
      }
    } else {
      foreach row_y [lreverse $row_ys] {
        if { $row_y >= [$macro yMax] } {
          set y $row_y
        }
      }
    }
    if { $y eq "" } {
      utl::error FLW 906 "no row outside the pin edge of [[$iterm getInst] getName]"
    }
    set name sram_input_diode_[llength $diodes]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    utl::info FLW 905 [format "%s beside %s/%s (ratio %.1f), net %s" $name \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $ratio [[$iterm getNet] getName]]
    lappend diodes $diode
  }
  return $diodes
}

# where the legalizer put a diode, against the SRAM pin it protects
proc report_sram_input_diode { diode } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$diode findITerm A] getNet]
  set box [$diode getBBox]
  set distance ""
  foreach pin [$net getITerms] {
    if { [[[$pin getInst] getMaster] getType] ne "BLOCK" } {
      continue
    }
    set pin_box [$pin getBBox]
    set dx [expr { max(0, max([$pin_box xMin] - [$box xMax], [$box xMin] - [$pin_box xMax])) }]
    set dy [expr { max(0, max([$pin_box yMin] - [$box yMax], [$box yMin] - [$pin_box yMax])) }]
    set pin_distance [expr { ($dx + $dy) / double($dbu) }]
    if { $distance eq "" || $pin_distance < $distance } {
      set distance $pin_distance
    }
  }
  utl::info FLW 907 [format "%s at %.2f %.2f, %.2f um from the nearest SRAM pin of its net" \
    [$diode getName] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] $distance]
  if { $distance > $::sram_diode_reach } {
    utl::error FLW 908 "[$diode getName] was legalized [format %.1f $distance] um from its SRAM pin"
  }
}

# how far from its pin a diode may be legalized (um): the SRAMs' placement keep-out is
# about 15 um deep
set ::sram_diode_reach 30.0
