set stage_input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps
# The ring sits in the 40 um gap between core and pads and is joined to every VDD and VSS
# pad. TopMetal1 and TopMetal2 straps cross the whole core, the keep-out included. The
# rails reach TopMetal1 through stacked vias. Metal5 straps over the cells as well left
# pdngen unable to join the rails in the spine (PDN-0179), so Metal5 is used over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 4.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across the Metal4 supply stripes
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# process monitor: supply pins on TopMetal1, reached from the TopMetal2 straps
define_pdn_grid -name monitor -macro -cells process_monitor -voltage_domains CORE
add_pdn_connect -grid monitor -layers {TopMetal1 TopMetal2}

pdngen
write_db $flow_build/3_pdn.odb
