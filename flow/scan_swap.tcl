source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/scan_common.tcl

set scan_enable_net [pad_core_net scan_enable p2c]
if {$scan_enable_net == "NULL"} {
  utl::error FLW 20 "no core net behind the scan_enable pad"
}

# scan swap of every flop behind a group gate to sg13g2_sdfrbp_1. the shift_phase ring is on the
# ungated test clock and chooses the groups, so it stays out of the chains. the swap keeps names
# and nets, and a falling-edge flop keeps the inverter on its clock pin
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set swapped 0
set kept {}
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(dl[hl]|sdf)} $master_name]} {
    utl::warn FLW 21 "[$inst getName] ($master_name) has no scan swap"
  }
}
foreach inst $flops {
  set name [$inst getName]
  if {[clock_group $inst] == {}} {
    lappend kept $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan_flops $swapped"
puts $report "non_scan_flops [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
if {[lsearch -glob $kept *shift_phase*] < 0} {
  utl::error FLW 22 "the shift_phase ring was not found among the flops outside the groups"
}

global_connect
write_db $::env(STAGE_OUTPUT)
