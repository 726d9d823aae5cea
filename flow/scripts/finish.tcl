set stage_input 7_last_eco.odb
set script_dir [file dirname [info script]]
source $script_dir/load.tcl

# metal fill
# Fill shapes go into the database so that the routing check sees them. The keep-out gets
# none, because the monitor's cell brings its own.
density_fill -rules $::env(FILL_CONFIG)
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "Metal1" } {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout left bottom right top
set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if { [$rect xMax] > $left && [$rect xMin] < $right && [$rect yMax] > $bottom && [$rect yMin] < $top } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 901 "$removed fill shapes removed from the keep-out"
global_connect

# final views
write_db $flow_build/8_final.odb
write_def $flow_build/8_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_build/8_final.v
write_sdc -no_timestamp $flow_build/8_final.sdc
