set flow_build $::env(FLOW_BUILD)

# views
if { $stage_input eq "netlist" } {
  foreach lef [concat $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}
foreach lib [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $::env(ADDITIONAL_SLOW_LIBS)] {
  read_liberty $lib
}

# design
if { $stage_input eq "netlist" } {
  read_verilog $flow_build/1_synth.v
  link_design $::env(DESIGN_NAME)
} else {
  read_db $flow_build/$stage_input
}
read_sdc $::env(SDC_FILE)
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
