set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP)]

# scan enable from the core side of its pad
foreach iterm [[[$block findBTerm test_scan_en] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "pad"
       && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set scan_enable_pin [[$iterm getInst] findITerm p2c]
  }
}
set scan_enable [$scan_enable_pin getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block test_scan_en_core]
  $scan_enable_pin connect $scan_enable
}

# flops become scan flops with the same name and connections
# The scan data input stays open until the chains are stitched after placement.
set replaced 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1" } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D RESET_B Q} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}

set other_flops [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] \
  {^sg13g2_(dfrbp|dfrbpq_2|sdfbbp)}]
if { [llength $other_flops] > 0 } {
  utl::error FLW 301 "[llength $other_flops] flops of another type are left unscanned"
}
utl::info FLW 302 "$replaced flops replaced by $::env(SCAN_FLOP), scan enable on [$scan_enable getName]"
