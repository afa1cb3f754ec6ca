set out $::env(RC_OUT)
set_thread_count $::env(NUM_CORES)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RC_DB)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set summary [open $out/summary.txt w]

# extraction, scaled as at sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/extracted.spef
read_spef $out/extracted.spef
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 > $out/extracted_end.txt
puts $summary "extracted setup_wns_ns [format %.3f [sta::worst_slack -max]] setup_tns_ns [format %.1f [sta::total_negative_slack -max]]"

# placement estimate
estimate_parasitics -placement -spef_file $out/placement.spef
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 > $out/placement_end.txt
puts $summary "placement setup_wns_ns [format %.3f [sta::worst_slack -max]] setup_tns_ns [format %.1f [sta::total_negative_slack -max]]"

# global route estimate with the route stage's layer adjustments
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing -spef_file $out/global_route.spef
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 > $out/global_route_end.txt
puts $summary "global_route setup_wns_ns [format %.3f [sta::worst_slack -max]] setup_tns_ns [format %.1f [sta::total_negative_slack -max]]"
close $summary
