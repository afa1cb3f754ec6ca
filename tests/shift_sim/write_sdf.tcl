# one corner a session, since read_spef keeps a single set of parasitics
set corner $::env(CORNER)
if {$corner eq "fast"} {
  set libraries $::env(FAST_LIB_FILES)
} elseif {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  error "write_sdf: no Liberty list for corner $corner"
}

set_thread_count $::env(NUM_CORES)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_SHIFT)

# wires
# a routed database must come with the SPEF of its own extraction, since placement estimates
# would ignore its routes. a placed one takes the flow's estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
} elseif {$routed} {
  error "write_sdf: $::env(STAGE_INPUT) is routed, so it needs SPEF"
} else {
  source [file join [file dirname [info script]] ../../flow/rc.tcl]
  estimate_parasitics -placement
}

write_sdf -no_timestamp -digits 4 $::env(SDF)
