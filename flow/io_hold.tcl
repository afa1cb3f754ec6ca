# interface hold is repaired with one corner loaded, because a forwarded clock's latency mixes
# the corners when both are loaded. this covers the transmit lane, the flash pins and the read
# capture registers
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
define_corners $corner
set libs [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_INPUT)
source [file dirname [info script]]/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/repair_rules.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/io_hold_$corner.txt w]
puts $report "# $corner corner alone, func constraints as written"
puts $report "before_setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "before_hold_wns_ns [format %.3f [sta::worst_slack -min]]"

# margin for the step from estimated to extracted wires
repair_hold_counted -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts $report "after_setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "after_setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "after_hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $report "after_hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
close $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 > $::env(REPORTS_DIR)/io_hold_paths_$corner.txt
write_db $::env(STAGE_OUTPUT)
