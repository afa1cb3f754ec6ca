source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(REPORTS_DIR)

# antenna diodes and reroute, up to three rounds
set rounds 0
set violations [check_antennas -report_file $report_dir/antennas_routed.txt]
puts "antenna violations after routing: $violations"
while {$violations > 0 && $rounds < 3} {
  incr rounds
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $report_dir/antenna_drc_$rounds.rpt -verbose 1
  set violations [check_antennas -report_file $report_dir/antennas_round_$rounds.txt]
  puts "antenna violations after round $rounds: $violations"
}
set report [open $report_dir/antenna.txt w]
puts $report "rounds $rounds"
puts $report "antenna_violations $violations"
close $report
write_db $::env(STAGE_OUTPUT)
