set stage_input 4_place.odb
set corners $::env(CORNERS)
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set db [ord::get_db]

# The flops' own clock inverters are cloned first, so that each falling-edge register has one.
repair_clock_inverters

proc find_insts { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# the pin that the tree drives for a register, its own inverter where it has one
proc tree_sink { inst } {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { [llength [$net getITerms]] == 2 } {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match sg13g2_inv_* [[$driver getMaster] getName]] } {
        return [$driver findITerm A]
      }
    }
  }
  return $clock_pin
}

proc pad_net { pad } {
  return [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
}

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# core point beside a pad's core-side edge
proc beside_pad { pad } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $pad] getBBox]
  set core [$block getCoreArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set margin [expr { 10 * $dbu }]
  if { [$box yMax] <= [$core yMin] } {
    set y [expr { [$core yMin] + $margin }]
  } elseif { [$box yMin] >= [$core yMax] } {
    set y [expr { [$core yMax] - $margin }]
  } elseif { [$box xMax] <= [$core xMin] } {
    set x [expr { [$core xMin] + $margin }]
  } else {
    set x [expr { [$core xMax] - 2 * $margin }]
  }
  return [list $x $y]
}

# A buffer beside the pad takes the register tree's trunk, so that the pad itself drives a
# short wire and a branch of its own can start there.
proc pad_driver { pad name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [beside_pad $pad] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[pad_net $pad] getName] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name $name -net_name ${name}_net
}

# Tree buffers left without a load are removed, up the tree.
proc prune_tree { net } {
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# A buffer on a clock net, placed at a point, takes over some sinks from their leaf nets.
proc late_branch { name master clock_net sinks location } {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  set old_nets {}
  foreach iterm $sinks {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  foreach old_net [lsort -unique $old_nets] {
    prune_tree $old_net
  }
  $root setLocation {*}$location
  $root setPlacementStatus PLACED
  return $root
}

# mean place of {x y pin} entries
proc group_centre { entries } {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    set sum_x [expr { $sum_x + [lindex $entry 0] }]
    set sum_y [expr { $sum_y + [lindex $entry 1] }]
  }
  return [list [expr { $sum_x / [llength $entries] }] [expr { $sum_y / [llength $entries] }]]
}

# SRAM clock branch
# The 44 macro clock pins move to a branch of their own with its root buffer beside the clk
# pad. The tree builder then builds that branch as a separate subtree.
set sram_clock_pins {}
set clock_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist" } {
    continue
  }
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend clock_nets [[$iterm getNet] getName]
    lappend sram_clock_pins $iterm
  }
}
set clock_nets [lsort -unique $clock_nets]
if { [llength $sram_clock_pins] != 44 || [llength $clock_nets] != 1 } {
  utl::error FLW 601 "expected 44 SRAM clock pins on one net, found [llength $sram_clock_pins] on $clock_nets"
}
set clock_net [$block findNet [lindex $clock_nets 0]]
foreach iterm [$clock_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set pad_box [[$iterm getInst] getBBox]
  }
}
set core_box [$block getCoreArea]
set sram_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_clock_pins {
  $iterm disconnect
  $iterm connect $sram_net
}
$sram_root setLocation [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2 }] [expr { [$core_box yMin] + 20 * $dbu }]
$sram_root setPlacementStatus PLACED

# TDO registers
# TDO leaves on the falling edge of TCK, and the tri-state pad into the board's load takes
# nearly all of the 40% budget. Its two registers are placed beside the TDO pad and, once the
# tree is built, clocked straight from the TCK pad.
set tdo_registers [concat [find_insts {*u_jtag_tap/tdo$_DFF_*}] [find_insts {*u_jtag_tap/tdo_enable$_DFF_*}]]
if { [llength $tdo_registers] != 2 } {
  utl::error FLW 604 "expected the TDO and TDO enable registers, found [llength $tdo_registers]"
}
lassign [beside_pad u_pad_jtag_tdo] x y
foreach inst $tdo_registers {
  foreach cell [lsort -unique [list $inst [[tree_sink $inst] getInst]]] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# clock trees
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets

# The tree builder balances the branch's root with the registers. It goes back onto the
# pad's net, so that the branch runs ahead of the register tree.
set root_input [$sram_root findITerm A]
set leaf_net [$root_input getNet]
$root_input disconnect
$root_input connect $clock_net
if { [llength [$leaf_net getITerms]] == 1 } {
  set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
  utl::info FLW 603 "[$leaf_buffer getName] drove only the SRAM branch and is removed"
  odb::dbInst_destroy $leaf_buffer
  odb::dbNet_destroy $leaf_net
}

# TDO branch
# The TDO registers' own clock inverters hang straight on the TCK pad's output, beside the
# register tree's driver. In the run signoff_freeze a sg13g2_buf_4 stood between them and
# took 0.19 ns of the TDO budget (runs/tdo_attempts.rst).
pad_driver u_pad_jtag_tck tck_tree_driver
set tck_driver_net ""
foreach iterm [[pad_net u_pad_jtag_tck] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16" } {
    set tck_driver_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if { $tck_driver_net eq "" } {
  utl::error FLW 611 "no register tree driver on the jtag_tck pad"
}
set old_nets {}
foreach inst $tdo_registers {
  set sink [tree_sink $inst]
  lappend old_nets [$sink getNet]
  $sink disconnect
  $sink connect [pad_net u_pad_jtag_tck]
}
foreach old_net [lsort -unique $old_nets] {
  prune_tree $old_net
}

# boundary update branch
# The boundary register's update stage takes the falling edge of TCK, which leaves the pad
# about 1 ns after a rising one. Through the 16-level register tree these registers sat up to
# 1.31 ns after the mean jtag_tck arrival of the port registers in capture mode, against
# 1.2 ns (runs/signoff_freeze.rst). They hang instead on a branch from the TCK pad's driver: a
# root buffer at their centre and, for each cluster within CLOCK_SINK_REACH, a buffer of its
# own, so that the branch is three cells deep.
set update_sinks {}
foreach inst [find_insts {*u_boundary.update_stage*$_DFF*_N*}] {
  set sink [tree_sink $inst]
  lappend update_sinks [concat [pin_xy $sink] [list $sink]]
}
if { [llength $update_sinks] == 0 } {
  utl::error FLW 612 "no falling-edge boundary update registers found"
}
set update_root [late_branch update_clock_root sg13g2_buf_16 $tck_driver_net {} [group_centre $update_sinks]]
set update_root_net [[$update_root findITerm X] getNet]
set reach [expr { $::env(CLOCK_SINK_REACH) * $dbu }]
set group_index 0
set rest [lsort -real -index 1 $update_sinks]
while { [llength $rest] } {
  lassign [lindex $rest 0] seed_x seed_y
  set group {}
  set left {}
  foreach entry $rest {
    lassign $entry x y
    if { [llength $group] < $::env(CTS_CLUSTER_SIZE) && abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
      lappend group $entry
    } else {
      lappend left $entry
    }
  }
  set rest $left
  late_branch update_clock_leaf_$group_index sg13g2_buf_8 $update_root_net [lmap entry $group { lindex $entry 2 }] \
    [group_centre $group]
  incr group_index
}
utl::info FLW 613 "[llength $update_sinks] boundary update registers on a branch of $group_index buffers"

# rx_clk falling-edge branch
# The input pad passes a falling edge about 1.1 ns later than a rising one. The capture
# registers of the falling edge hang in groups of eight on buffers fed straight from the pad,
# so that they stay within the port skew limit of the rx_clk registers' mean arrival.
pad_driver u_pad_rx_clk rx_tree_driver
set rx_fall_sinks {}
foreach inst [find_insts {*u_rx_capture.second_word*$_DFF_N*}] {
  set sink [tree_sink $inst]
  lappend rx_fall_sinks [concat [pin_xy $sink] [list $sink]]
}
if { [llength $rx_fall_sinks] != 16 } {
  utl::error FLW 605 "expected 16 falling-edge rx_clk capture registers, found [llength $rx_fall_sinks]"
}
set rx_fall_sinks [lsort -real -index 1 $rx_fall_sinks]
foreach part {0 1} {
  set group [lrange $rx_fall_sinks [expr { 8 * $part }] [expr { 8 * $part + 7 }]]
  late_branch rx_fall_clock_root_$part sg13g2_buf_8 [pad_net u_pad_rx_clk] [lmap entry $group { lindex $entry 2 }] \
    [group_centre $group]
}
global_connect
detailed_placement

# clock leaf wires
# The tree builder hangs sparse sinks, such as the boundary cells along the pad ring, on wires
# of several hundred um from an H-tree tap, and their clock pins then see slews far above
# 150 ps. Register and macro clock pins further than CLOCK_SINK_REACH from their driver are
# grouped by place and moved behind a buffer of their own. Tree buffers keep their wires.

set reach [expr { $::env(CLOCK_SINK_REACH) * $dbu }]
set group_size [expr { $::env(CTS_CLUSTER_SIZE) - 1 }]
set leaf_master [$db findMaster sg13g2_buf_8]
set leaf_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
       || [regexp {^(rx_fall_clock_root_\d+|update_clock_root|update_clock_leaf_\d+)$} \
             [[$driver getInst] getName]] } {
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      lappend far [list $x $y $iterm]
    }
  }
  while { [llength $far] } {
    lassign [lindex $far 0] seed_x seed_y
    set group {}
    set rest {}
    foreach entry [lsort -real -index 0 [lsort -real -index 1 $far]] {
      lassign $entry x y
      if { [llength $group] < $group_size && abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    if { ![llength $group] } {
      set group [lrange $far 0 0]
      set rest [lrange $far 1 end]
    }
    set far $rest
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_count]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }
}
utl::info FLW 608 "$leaf_count leaf buffers for distant clock sinks"
global_connect
detailed_placement

# SRAM clock lead
# Delay cells go in front of the branch until its mean arrival is within 0.1 ns of the
# lead below the rising-edge registers of clk.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}
set register_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *] \
  -filter "lib_pin_name =~ *CLK"]
set lead_target $::env(SRAM_CLOCK_LEAD)
for { set delays 0 } { $delays < 8 } { incr delays } {
  set register_arrival [mean_arrival $register_pins]
  set sram_arrival [mean_arrival $sram_pins]
  set lead [expr { $register_arrival - $sram_arrival }]
  utl::info FLW 602 [format "registers %.3f ns, SRAM clock pins %.3f ns, lead %.3f ns" \
    $register_arrival $sram_arrival $lead]
  if { $lead < $lead_target + 0.1 } {
    break
  }
  set root_input [$sram_root findITerm A]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -net [[$root_input getNet] getName] \
    -load_pins [list [$sram_root getName]/A] -buffer_name sram_clock_delay -net_name sram_clock_delayed
  detailed_placement
  estimate_parasitics -placement
}

# rx_clk register tree delay
# The falling-edge branch cannot start earlier than the pad's falling edge, so delay cells go
# in front of the rest of the rx_clk tree until the two means are within 0.15 ns.
set rx_half_period [expr { [get_property [get_clocks rx_clk] period] / 2 }]
set rx_fall_pins [all_registers -fall_clock rx_clk -edge_triggered -clock_pins]
set rx_rise_pins [all_registers -rise_clock rx_clk -edge_triggered -clock_pins]
for { set delays 0 } { $delays < 6 } { incr delays } {
  set rise_arrival [mean_arrival $rx_rise_pins]
  set fall_arrival [expr { [mean_arrival $rx_fall_pins] - $rx_half_period }]
  utl::info FLW 609 [format "rx_clk rising-edge registers %.3f ns, falling-edge registers %.3f ns" \
    $rise_arrival $fall_arrival]
  if { $fall_arrival - $rise_arrival < 0.15 } {
    break
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[pad_net u_pad_rx_clk] getName] \
    -load_pins [list [[lindex [find_insts rx_tree_driver*] 0] getName]/A] \
    -buffer_name rx_tree_delay -net_name rx_tree_delayed
  detailed_placement
  estimate_parasitics -placement
}

# tx_clk divider clock
# The divider's falling edge leaves the clk pad about 1.2 ns after a rising one. Its clock is
# taken from the tree buffer nearest in place whose falling edge brings it level with the mean
# of the rising-edge registers, to keep its port skew in shift mode and to gain hold at the
# tx_* outputs.
set divider [find_insts {*u_tx_interface.tx_clk$_DFF_*}]
if { [llength $divider] != 1 } {
  utl::error FLW 606 "expected one tx_clk divider register, found [llength $divider]"
}
set divider_sink [tree_sink $divider]
lassign [pin_xy $divider_sink] divider_x divider_y
set clk_half_period [expr { [get_property [get_clocks clk] period] / 2 }]
set best ""
set best_score 1e9
foreach inst [find_insts {clkbuf_*core_clk_regs}] {
  set net [[$inst findITerm X] getNet]
  if { [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) } {
    continue
  }
  set latency [expr { [get_property [get_pins [$inst getName]/X] arrival_max_fall] - $clk_half_period }]
  lassign [pin_xy [$inst findITerm X]] x y
  set distance [expr { (abs($x - $divider_x) + abs($y - $divider_y)) / double($dbu) }]
  set score [expr { abs($latency + 0.1 - $register_arrival) + 0.001 * $distance }]
  if { $score < $best_score } {
    set best_score $score
    set best $inst
    set best_latency $latency
    set best_distance $distance
  }
}
utl::info FLW 610 [format "divider clock from %s, %.3f ns at its output, %.0f um away" \
  [$best getName] $best_latency $best_distance]
set old_net [$divider_sink getNet]
$divider_sink disconnect
$divider_sink connect [[$best findITerm X] getNet]
prune_tree $old_net
detailed_placement
estimate_parasitics -placement

# divider output
# Loads of the divider that are not on its way to the pad go behind a buffer, so that the
# forwarded clock sees only a short wire.
set tx_clk_pin [[$block findInst u_pad_tx_clk] findITerm c2p]
set divider_net [[$divider findITerm Q] getNet]
set path_pins {}
set frontier [list $tx_clk_pin]
for { set depth 0 } { $depth < 4 && [llength $frontier] } { incr depth } {
  set next {}
  foreach pin $frontier {
    set net [$pin getNet]
    if { $net eq $divider_net } {
      lappend path_pins $pin
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next $input
          }
        }
      }
    }
  }
  set frontier $next
}
set side_loads {}
foreach iterm [$divider_net getITerms] {
  if { [$iterm isInputSignal] && $iterm ni $path_pins } {
    lappend side_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
utl::info FLW 607 \
  "divider output: [llength $path_pins] loads towards the tx_clk pad, [llength $side_loads] others"
if { [llength $path_pins] && [llength $side_loads] } {
  set divider_box [$divider getBBox]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$divider_net getName] -load_pins $side_loads \
    -location [list [expr { [$divider_box xMin] / double($dbu) }] \
      [expr { [$divider_box yMin] / double($dbu) }]] \
    -buffer_name tx_clk_side_buffer -net_name tx_clk_side
}

# tx_clk pad driver
# The EXTEST gate in front of the tx_clk pad is a small cell, and its slow edge cost 1.5 ns in
# the pad against the data pads. The flow buffers no port, so a strong buffer is put beside
# the pad here.
lassign [beside_pad u_pad_tx_clk] x y
insert_buffer -buffer_cell sg13g2_buf_8 -net [[$tx_clk_pin getNet] getName] \
  -load_pins [list u_pad_tx_clk/c2p] \
  -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
  -buffer_name tx_clk_pad_driver -net_name tx_clk_pad
detailed_placement

# constraints again, with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_false_path -hold -to [get_ports $::env(FORWARDED_OUTPUTS)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_built

# setup at the slow corner, hold at the fast
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew -setup -digits 3
report_clock_latency -clocks clk -digits 3 > $flow_build/5_cts_latency.txt
write_db $flow_build/5_cts.odb
