set flow_build $::env(FLOW_BUILD)

# views
if { $stage_input eq "netlist" } {
  foreach lef [concat $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}
# Stages after placement time the slow and the fast corner together, so that hold is
# repaired where it binds.
if { [info exists corners] } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  if { ![info exists corner] } {
    set corner slow
  }
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

# design
if { $stage_input eq "netlist" } {
  read_verilog $flow_build/1_synth.v
  link_design $::env(DESIGN_NAME)
} else {
  read_db $flow_build/$stage_input
}
if { ![info exists sdc_file] } {
  set sdc_file $::env(SDC_FILE)
}
tee -variable sdc_log [list read_sdc $sdc_file]

# With both corners loaded, the forwarded tx_clk takes the slow corner's latency against the
# fast corner's data, a hold miss of several ns that one corner alone does not show. Repair
# leaves hold on those outputs to sign-off, which times one corner at a time.
if { [info exists corners] } {
  set_false_path -hold -to [get_ports $::env(FORWARDED_OUTPUTS)]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# global routing, as the placer's congestion estimate sees it
# Metal2 and Metal3 carry most pin access, so they get the largest reductions.
if { $stage_input ne "netlist" } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
