set stage_input 4_place.odb
set corners $::env(CORNERS)
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/report.tcl
set db [ord::get_db]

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
global_connect
detailed_placement

# clock trees
repair_clock_inverters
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
