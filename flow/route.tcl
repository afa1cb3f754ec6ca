source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/repair_rules.tcl
set report_dir $::env(REPORTS_DIR)
set stem [file rootname $::env(STAGE_OUTPUT)]

proc place_beside {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a diode is placed beside each SRAM input and each gate that an SRAM output drives, because the
# SRAM abstract has no antenna values
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [[$iterm getMTerm] getSigType] != "SIGNAL" || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      place_beside sram_diode_[incr diode_count] sg13g2_antennanp $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_beside sram_diode_[incr diode_count] sg13g2_antennanp $net $x $y
        }
      }
    }
  }
}
puts "sram pin diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# the sliver pin at the pad cell's edge is removed, because each signal port carries two pins on
# TopMetal2 (the bond pad and the sliver) and the detailed router takes one pin a port
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL" || [llength [$bterm getBPins]] < 2} {
    continue
  }
  set largest {}
  set largest_area -1
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $largest_area} {
      set largest $bpin
      set largest_area $area
    }
  }
  foreach bpin [$bterm getBPins] {
    if {$bpin != $largest} {
      odb::dbBPin_destroy $bpin
    }
  }
}

# global route, with Metal2 and Metal3 kept lighter for the detailed router
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
# a rerun of an interrupted stage takes the guides that it wrote, and leaves its repairs at global
# route to the ECO stage
if {[info exists ::env(ROUTE_GUIDES)]} {
  read_guides $::env(ROUTE_GUIDES)
} else {
  # the route is kept even where a few gcells stay over at spots with no capacity beside macro
  # and pad pins, and the detailed router is given them
  file delete $report_dir/congestion.rpt
  global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
  # global route writes the report only where some gcell is over
  set overflowed 0
  if {[file exists $report_dir/congestion.rpt]} {
    set file [open $report_dir/congestion.rpt]
    set overflowed [regexp -all {violation type} [read $file]]
    close $file
  }
  write_guides $stem.guide
  # the incremental routes of the repair write their overflow into this same report, whatever
  # file they are given (r23: 123 gcells over after the third round, while the files named
  # for the rounds stayed absent), so the first route's report is moved aside
  if {[file exists $report_dir/congestion.rpt]} {
    file rename -force $report_dir/congestion.rpt $report_dir/congestion_first.rpt
  }

  # a few gcells over by one to three tracks are left to the detailed router. r12 handed it 19
  # at the west mouth of bank channel A and ended with no markers. a route past the limit stops
  set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 100}]
  if {$overflowed > $overflow_limit} {
    write_db ${stem}_grt.odb
    utl::error FLW 140 "global route overflows in $overflowed gcells; see $report_dir/congestion_first.rpt"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing

  # the same scope as the repair after the tree. scan data pins are timed in shift, and paths to
  # and from the forwarded clocks are timed with one corner at a time
  set_false_path -to [get_pins */SCD]
  set_false_path -from [get_ports {fa_dq[*] fb_dq[*]}]
  set_false_path -to [get_ports {fa_dq[*] fb_dq[*] fa_ce_n fa_cle fa_ale fa_we_n fa_re_n fa_wp_n fb_ce_n fb_cle fb_ale fb_we_n fb_re_n fb_wp_n}]
  set_false_path -from [get_clocks {fa_strobe_in fb_strobe_in}]
  set_false_path -to [get_clocks {fa_strobe_in fb_strobe_in}]
  set_false_path -to [get_ports {tx_data[*] tx_ctl}]

  # design rules and timing are repaired with global-route parasitics, because a net can have
  # grown past what its driver was sized for at placement. the nets of moved and new cells are
  # routed again. on a clean global route design rule repair took 6 minutes and setup repair half
  # of one. on r14's, with 74 gcells over, design rule repair had not ended a pass after 17 minutes
  set before_setup [sta::worst_slack -max -corner slow]
  repair_design {*}$::repair_design_args
  repair_setup_unchained global_routing -verbose
  repair_hold_counted -hold_margin 0.05 -verbose
  global_route -start_incremental -allow_congestion -congestion_iterations 5
  detailed_placement

  file delete $report_dir/congestion_repair.rpt
  global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/congestion_repair.rpt
  set repair_overflow [file exists $report_dir/congestion_repair.rpt]
  estimate_parasitics -global_routing

  # more rounds, three in all, while setup stays unmet and a round gains, for the nets that the
  # incremental route has taken a new way. on the r23 attempts it rerouted a 283 um net of the east
  # band 0.43 pF long around bank3 (5.1 ns on one nand3_1): setup read -3.590 ns after the first
  # round, and a second round on that database gave +0.013 ns in a session of its own and -2.768 ns
  # in the stage, on another net taken around (5.0 ns on one nand3_1)
  set first_round_setup [sta::worst_slack -max -corner slow]
  set rounds 1
  set last_setup $first_round_setup
  # on r25 and r28 the first round left -0.460 ns and the second -2.896 ns, which the stage kept
  # and the ECO then met with a detoured net: a round that loses cannot be undone in the session,
  # so more rounds run only while setup is beyond the ECO's reach (below -1.0 ns)
  set more_rounds_below [expr {[info exists ::env(ROUTE_MORE_ROUNDS_BELOW)] ? $::env(ROUTE_MORE_ROUNDS_BELOW) : -1.0}]
  while {$last_setup < $more_rounds_below && $rounds < 3} {
    repair_design {*}$::repair_design_args
    repair_setup_unchained global_routing -verbose
    global_route -start_incremental -allow_congestion -congestion_iterations 5
    detailed_placement
    file delete $report_dir/congestion_repair_[incr rounds].rpt
    global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/congestion_repair_$rounds.rpt
    set repair_overflow [expr {$repair_overflow || [file exists $report_dir/congestion_repair_$rounds.rpt]}]
    estimate_parasitics -global_routing
    set setup [sta::worst_slack -max -corner slow]
    puts "global route repair round $rounds: setup [format %.3f $setup] ns at slow"
    if {$setup <= $last_setup} {
      set last_setup $setup
      break
    }
    set last_setup $setup
  }

  set repair_overflow_gcells 0
  if {[file exists $report_dir/congestion.rpt]} {
    set file [open $report_dir/congestion.rpt]
    set repair_overflow_gcells [regexp -all {violation type} [read $file]]
    close $file
    file rename -force $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
  }
  set repair_overflow [expr {$repair_overflow || $repair_overflow_gcells > 0}]

  set report [open $report_dir/global_route.txt w]
  puts $report "# both corners in one session, without the scan data pins, flash data and control pins, strobe clocks and transmit lane"
  puts $report "overflowed_gcells $overflowed"
  puts $report "overflow_after_repair $repair_overflow"
  puts $report "overflowed_gcells_after_repair $repair_overflow_gcells"
  puts $report "before_repair_setup_wns_slow_ns [format %.3f $before_setup]"
  puts $report "first_round_setup_wns_slow_ns [format %.3f $first_round_setup]"
  puts $report "repair_rounds $rounds"
  foreach corner {slow fast} {
    puts $report "func_setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $report "func_setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "func_hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
  }
  close $report
  report_checks -path_delay max -format full_clock_expanded -digits 3 > $report_dir/global_route_paths.txt
  write_db ${stem}_grt.odb

  # detailed routing only with setup in reach of the ECO stage, which recovered about 2 ns on r12
  # and r14. the floor is -3.0 ns since r23, whose misses at global route were single nets taken
  # around a full gcell, each behind one small gate that the ECO sizes on extracted wires
  set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -3.0}]
  set wns [sta::worst_slack -max -corner slow]
  if {$wns < $setup_floor} {
    utl::error FLW 141 "setup slack [format %.3f $wns] ns at global route is below $setup_floor ns"
  }
}

# antennas, then the wires
#
# where the repair at global route leaves gcells over, repair_antennas reroutes its diodes' nets
# in the maze router for as long as the overflow stays: on the build of 5bbbba1 its first reroute
# had not ended after 30 minutes, with the iteration limit at 5 or 50. the antennas are then left
# to the antenna stage after the ECO, which repairs them on the detailed routes
if {![info exists ::env(ROUTE_GUIDES)]} {
  if {[info exists repair_overflow] && $repair_overflow} {
    puts "antenna repair left to the antenna stage: gcells over after the repair at global route"
  } else {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  }
  check_antennas -report_file $report_dir/antennas_grt.txt
}
check_placement -verbose
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antennas.txt
write_db $::env(STAGE_OUTPUT)
