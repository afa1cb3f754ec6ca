source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/repair_rules.tcl
estimate_parasitics -placement

# test control nets
# every mode holds scan_enable and test_mode by case analysis, so the logic behind them is
# constant to the timer and stitching left its nets unrepaired. on the r21 trial the gate enable
# decode drove 0.37 pF with 4.6 ns of slew, and scan_enable reached the group gates 14.1 ns after
# its pin at the slow corner. their design rules are repaired here with both pins free
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -placement
repair_design {*}$::repair_design_args
set_case_analysis 0 [get_ports {scan_enable test_mode}]
estimate_parasitics -placement

# setup at the slow corner (design rules were repaired at stitching)
set report [open $::env(REPORTS_DIR)/repair.txt w]
puts $report "before setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]] setup_tns_slow_ns [format %.1f [sta::total_negative_slack -max -corner slow]]"
repair_setup_unchained placement -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose
puts $report "after setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]] setup_tns_slow_ns [format %.1f [sta::total_negative_slack -max -corner slow]]"

detailed_placement
estimate_parasitics -placement
puts $report "legal setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]] setup_tns_slow_ns [format %.1f [sta::total_negative_slack -max -corner slow]]"
close $report

# supply pins of the repair cells
global_connect
source [file dirname [info script]]/check_layout.tcl

write_db $::env(STAGE_OUTPUT)
