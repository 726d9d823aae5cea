set stage_input 8_final.odb
set handoff $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
set ::clock_tree_built 1
if { [lindex $part 0] eq "mode" } {
  set sdc_file $::env(SDC_DIR)/[lindex $part 1].sdc
} elseif { [lindex $part 0] eq "corner" } {
  set corner [lindex $part 1]
}
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
set design $::env(DESIGN_NAME)

switch [lindex $part 0] {
  abstract {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }
  mode {
    # constraints as read for the mode, clocks propagated
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff/${design}_[lindex $part 1].sdc
  }
  corner {
    # One corner is loaded, so that the model's clock-to-output comes from that corner alone.
    # The model counts the clock's source latency from the pad, not the board.
    read_spef $flow_build/7_last_eco[expr { $corner eq "typ" ? "" : "_$corner" }].spef
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
  }
}
