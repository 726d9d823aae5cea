set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set strip_height 50.0
set core_box [$block getCoreArea]

proc pad_pin { port pin } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad"
         && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  utl::error FLW 401 "no pad on port $port"
}

# clock of a register pin: the clock pad, whether the pin sees it inverted, and the
# nearest net on the way that carries it uninverted
proc trace_clock { pin } {
  global clock_cache
  set start [$pin getNet]
  if { [info exists clock_cache($start)] } {
    return $clock_cache($start)
  }
  set net $start
  set inverted 0
  set path {}
  while { 1 } {
    lappend path $net $inverted
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      set domain [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_IOPadIn" } {
      set domain [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      break
    } elseif { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      utl::error FLW 402 "clock of [[$pin getInst] getName] passes $master [$inst getName]"
    }
  }
  foreach {path_net path_inverted} $path {
    if { $path_inverted == $inverted } {
      set rising_net $path_net
      break
    }
  }
  set clock_cache($start) [list $domain $inverted $rising_net]
  return $clock_cache($start)
}

# scan flops with clock, edge and position
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SCAN_FLOP) } {
    continue
  }
  lassign [trace_clock [$inst findITerm CLK]] domain falling rising_net
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set strip [expr { int(($y - [$core_box yMin]) / ($strip_height * $dbu)) }]
  set key [expr { $strip % 2 ? -$x : $x }]
  set first_stage [regexp {first_stage} [$inst getName]]
  lappend flops [list $inst $domain $falling $strip $key $rising_net $first_stage]
}

# placement order: domain by domain, rising-edge flops first, each a serpentine of strips
set domains {jtag_tck rx_clk clk}
foreach flop $flops {
  if { [lindex $flop 1] ni $domains } {
    utl::error FLW 403 "[[lindex $flop 0] getName] is clocked from [lindex $flop 1]"
  }
}
set order {}
foreach domain $domains {
  foreach falling {0 1} {
    set group [lsearch -all -inline -exact -index 2 \
      [lsearch -all -inline -exact -index 1 $flops $domain] $falling]
    lappend order {*}[lsort -integer -index 3 [lsort -integer -index 4 $group]]
  }
}

# equal lengths, no chain ending on a synchroniser's first stage
# Each piece is ordered again from the west end of its first strip, so that a chain starts
# near the west edge where its head pad is.
set total [llength $order]
set chains {}
set start 0
for { set piece 0 } { $piece < $chain_count } { incr piece } {
  set length [expr { $total / $chain_count + ($piece < $total % $chain_count) }]
  set members [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
  set first_strip [lindex $members 0 3]
  set chain {}
  foreach domain $domains {
    foreach falling {0 1} {
      set group {}
      foreach flop [lsearch -all -inline -exact -index 2 \
                      [lsearch -all -inline -exact -index 1 $members $domain] $falling] {
        set x [expr { abs([lindex $flop 4]) }]
        lset flop 4 [expr { ([lindex $flop 3] - $first_strip) % 2 ? -$x : $x }]
        lappend group $flop
      }
      lappend chain {*}[lsort -integer -index 3 [lsort -integer -index 4 $group]]
    }
  }

  # A falling-edge tail would reach its scan output pad half a shift cycle late, so the
  # falling-edge flops of the last domain go ahead of its last rising-edge flop. The hop
  # back from falling to rising needs no lockup latch.
  set last [expr { $length - 1 }]
  if { [lindex $chain $last 2] } {
    set domain [lindex $chain $last 1]
    for { set index 0 } { $index < $length } { incr index } {
      if { [lindex $chain $index 1] eq $domain && [lindex $chain $index 2] } {
        set first_falling $index
        break
      }
    }
    set last_rising [expr { $first_falling - 1 }]
    if { $last_rising < 0 || [lindex $chain $last_rising 1] ne $domain } {
      utl::error FLW 407 "chain piece $piece has no rising-edge $domain flop to end on"
    }
    set chain [concat [lrange $chain 0 [expr { $last_rising - 1 }]] \
      [lrange $chain $first_falling end] [list [lindex $chain $last_rising]]]
  }
  if { [lindex $chain $last 6] } {
    for { set swap [expr { $last - 1 }] } { $swap >= 0 } { incr swap -1 } {
      set candidate [lindex $chain $swap]
      if { ![lindex $candidate 6] && [lindex $candidate 1] eq [lindex $chain $last 1]
           && [lindex $candidate 2] == [lindex $chain $last 2] } {
        lset chain $swap [lindex $chain $last]
        lset chain $last $candidate
        break
      }
    }
  }
  lappend chains $chain
}

# tie cell for a lockup latch reset
proc tie_high { name inst } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L_HI] connect $net
  $tie setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $tie setPlacementStatus PLACED
  return $net
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  if { [$q getNet] eq "NULL" } {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# stitch
# The piece nearest the south gets the southernmost head pad (rx_sym[7]).
set test_mode [[pad_pin test_mode p2c] getNet]
set lockups 0
set description [open $flow_build/scan_chains.txt w]
puts $description "# chain position cell instance clock edge"
for { set piece 0 } { $piece < $chain_count } { incr piece } {
  set index [expr { $chain_count - 1 - $piece }]
  set chain [lindex $chains $piece]
  set previous_net [[pad_pin rx_sym\[$index\] p2c] getNet]
  set previous {}
  set position 0
  foreach flop $chain {
    lassign $flop inst domain falling strip key rising_net
    if { $previous ne "" } {
      lassign $previous previous_inst previous_domain previous_falling - - previous_rising_net
      if { $domain ne $previous_domain && $falling } {
        utl::error FLW 404 "chain $index enters $domain on a falling-edge flop"
      }
      if { $domain ne $previous_domain || (!$previous_falling && $falling) } {
        set latch_name scan_lockup_$lockups
        set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_LATCH)] $latch_name]
        $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_rising_net
        [$latch findITerm RESET_B] connect [tie_high scan_lockup_tie_$lockups $latch]
        set previous_net [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $previous_net
        puts $description "$index - $::env(LOCKUP_LATCH) $latch_name $previous_domain latch"
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $previous_net
    puts $description "$index $position $::env(SCAN_FLOP) [$inst getName] $domain\
      [expr { $falling ? "fall" : "rise" }]"
    set previous_net [output_net $inst]
    set previous $flop
    incr position
  }

  # The scan output pad shows the chain only in test mode.
  set pad_input [pad_pin test_so\[$index\] c2p]
  set old_net [$pad_input getNet]
  $pad_input disconnect
  if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_$index]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block scan_out_${index}_net]
  [$gate findITerm X] connect $out_net
  $pad_input connect $out_net
  set pad_box [[$pad_input getInst] getBBox]
  set gate_x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 10 * $dbu) }]
  set gate_y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 10 * $dbu) }]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  utl::info FLW 405 "chain $index: [llength $chain] flops, head rx_sym\[$index\], tail test_so\[$index\]"
}
close $description
utl::info FLW 406 "$total flops in $chain_count chains, $lockups lockup latches"
