set ring_offset $::env(SEAL_AND_BOND)
set pad_length $::env(PAD_LENGTH)
set pad_width 80
set row_start [expr { $ring_offset + $pad_length }]
set row_end [expr { $die_side - $ring_offset - $pad_length }]

# supply nets
foreach {net_name type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# pad order per side, west to east and south to north
# Supply pads are named by net and "-" is a reserved position with I/O filler only.
set west_pads {
  IOVSS rx_tag[2] rx_tag[1] rx_tag[0] rx_valid VDD rx_sym[9] rx_sym[8] rx_sym[7] VDD
  rx_clk VSS rx_sym[6] rx_sym[5] rx_sym[4] rx_sym[3] rx_sym[2] rx_sym[1] rx_sym[0] IOVDD
}
set south_pads {
  IOVDD test_mode test_scan_en spi_sclk spi_cs_n spi_mosi spi_miso IOVSS VDD clk
  rst_n VSS jtag_trst_n jtag_tms jtag_tdi jtag_tck jtag_tdo IOVDD - -
}
set north_pads {
  rx_seg_sync rx_field_sync IOVDD test_so[0] test_so[1] test_so[2] test_so[3] test_so[4]
  test_so[5] VDD VSS test_so[6] test_so[7] IOVSS IOVSS - - - pmon_a pmon_b
}
# The east edge below the keep-out holds 16 pads and the rest sit beside it.
set east_low_pads {
  VSS tx_valid tx_seg_start tx_tag[2] tx_tag[1] tx_tag[0] tx_erasure tx_data[7] tx_clk
  tx_data[6] tx_data[5] tx_data[4] tx_data[3] tx_data[2] tx_data[1] tx_data[0]
}
set east_high_pads {VDD VSS IOVDD IOVSS}

# pad instances by port, supply pads by net
set pad_of_port [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
         && [[$iterm getMTerm] getName] eq "pad" } {
      dict set pad_of_port [$bterm getName] [[$iterm getInst] getName]
    }
  }
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set supply_pads [dict create]
foreach inst [$block getInsts] {
  dict for {net_name master_name} $supply_masters {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict lappend supply_pads $net_name [$inst getName]
    }
  }
}
dict for {net_name names} $supply_pads {
  dict set supply_pads $net_name [lsort $names]
}

set placed_pads {}
proc place_side { row names first last } {
  upvar pad_of_port pad_of_port supply_pads supply_pads placed_pads placed_pads pad_width pad_width
  set side [string tolower [string index $row 3]]
  set pitch [expr { double($last - $first) / [llength $names] }]
  set index 0
  foreach name $names {
    set location [expr { round($first + $pitch * ($index + 0.5) - $pad_width / 2.0) }]
    incr index
    if { $name eq "-" } {
      continue
    }
    if { [dict exists $supply_pads $name] } {
      # a pad named for this side if there is one
      set candidates [dict get $supply_pads $name]
      set pick [lsearch -regexp $candidates "_${side}\\d+\$"]
      set pick [expr { $pick < 0 ? 0 : $pick }]
      set inst_name [lindex $candidates $pick]
      dict set supply_pads $name [lreplace $candidates $pick $pick]
    } elseif { [dict exists $pad_of_port $name] } {
      set inst_name [dict get $pad_of_port $name]
    } else {
      utl::error FLW 101 "no pad for $name on $row"
    }
    place_pad -row $row -location $location $inst_name
    lappend placed_pads $inst_name
  }
}

place_side IO_WEST $west_pads $row_start $row_end
place_side IO_SOUTH $south_pads $row_start $row_end
place_side IO_NORTH $north_pads $row_start $row_end
place_side IO_EAST $east_low_pads $row_start $keepout_y
place_side IO_EAST $east_high_pads $keepout_y $row_end

dict for {name left} $supply_pads {
  if { [llength $left] > 0 } {
    utl::error FLW 102 "supply pads without a position: $left"
  }
}
if { [llength $placed_pads] != [llength [lsearch -all -glob \
       [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_IOPad*]] } {
  utl::error FLW 103 "some pad cells have no position"
}

# corners, filler and bond pads
# Every gap between pads is filled, so no supply pad abuts another pad.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed_pads
remove_io_rows
global_connect
