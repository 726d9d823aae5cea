# Worst slack of one mode at one corner on a routed database, timed as sign-off times it: one
# corner loaded, the mode's SDC, the built tree's propagated clocks and the corner's copy of
# the extraction. It writes TIMING_STAGE_timing_MODE_CORNER.txt, which the run record sets
# beside sign-off's figures.
set timing_stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage_input $timing_stage.odb
set sdc_file $::env(SDC_DIR)/$mode.sdc
set ::clock_tree_built 1
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
set_propagated_clock [all_clocks]
read_spef [expr { $corner eq "typ" ? "$flow_build/$timing_stage.spef" : "$flow_build/${timing_stage}_$corner.spef" }]

# worst slack to register and macro pins, to output ports, and of hold, with its endpoint
proc worst { side outputs } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set is_output [expr { [get_property $pin is_port] && [get_property $pin direction] ne "input" }]
    if { $outputs ne "any" && $is_output != $outputs } {
      continue
    }
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if { $worst eq "" } {
    return "none -"
  }
  return [format "%.4f %s" [lindex $worst 0] [lindex $worst 1]]
}
set report [open $flow_build/${timing_stage}_timing_${mode}_$corner.txt w]
puts $report "setup [worst max 0]"
puts $report "output_setup [worst max 1]"
puts $report "hold [worst min any]"
close $report
