# timing of the ECO layout on extracted wires, one mode and corner a session. with ECO_REPAIR = 1
# the ECO's own cells are sized and their nets buffered, every other cell and net is dont_touch,
# and the changed nets are routed again
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
source [file dirname [info script]]/rc.tcl
source [file dirname [info script]]/repair_rules.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# cells of the ECO: the new gates and registers
set in [open $::env(ECO_CELLS)]
set eco_names [split [string trim [read $in]] "\n"]
close $in
foreach inst [$block getInsts] {
  if {[string match eco_buffer_* [$inst getName]]} {
    lappend eco_names [$inst getName]
  }
}
set eco_cells {}
foreach name $eco_names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    puts "eco_timing.tcl: no cell $name"
    exit 1
  }
  lappend eco_cells $cell
}

proc eco_slack {kind} {
  set worst INF
  foreach cell $::eco_cells {
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin [expr {$kind == "max" ? "slack_max" : "slack_min"}]]
      if {$slack != "INF" && ($worst == "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

set report [open $::env(ECO_REPORT) w]
proc figures {label} {
  puts $::report "${label}_setup_wns_ns [format %.3f [sta::worst_slack -max]]"
  puts $::report "${label}_setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
  puts $::report "${label}_hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  puts $::report "${label}_eco_setup_ns [eco_slack max]"
  puts $::report "${label}_eco_hold_ns [eco_slack min]"
}
puts $report "# $mode, $corner, extracted wires"
figures before
report_checks -path_delay max -digits 3 -fields {cap slew fanout net} -format full_clock_expanded \
  > [file rootname $::env(ECO_REPORT)]_paths.txt
report_checks -path_delay min -digits 3 -fields {cap slew fanout net} -format full_clock_expanded \
  >> [file rootname $::env(ECO_REPORT)]_paths.txt
# an optional endpoint (ECO_TO, a pin) whose worst setup path is reported too, to compare runs
if {[info exists ::env(ECO_TO)] && $::env(ECO_TO) != ""} {
  report_checks -path_delay max -to [get_pins $::env(ECO_TO)] -digits 3 -fields {cap slew fanout net} \
    -format full_clock_expanded >> [file rootname $::env(ECO_REPORT)]_paths.txt
}

if {![info exists ::env(ECO_REPAIR)] || !$::env(ECO_REPAIR)} {
  close $report
  exit 0
}

# repair stands down where the kind it repairs (setup at the slow corner, hold at the fast one)
# is met, so that a met layout is not routed again
set kind [expr {$corner == "slow" ? "max" : "min"}]
if {[sta::worst_slack -$kind] >= 0} {
  puts $report "repair_skipped_met 1"
  puts $report "repair_cells_added 0"
  close $report
  write_db $::env(STAGE_OUTPUT)
  exit 0
}

# every cell and net outside the ECO is left as it is
set eco_set [dict create]
foreach name $eco_names {
  dict set eco_set $name 1
}
set eco_nets [dict create]
foreach name $eco_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $eco_set [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion -congestion_iterations 5
repair_design {*}$::repair_design_args
if {$corner == "slow"} {
  repair_timing -setup -skip_pin_swap -verbose
} else {
  repair_hold_counted -hold_margin 0.05 -verbose
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion_$mode$corner.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc_$mode$corner.rpt -verbose 1
set drc [open $::env(REPORTS_DIR)/eco_repair_drc_$mode$corner.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts $report "repair_routing_violations $violations"
if {$violations > 0} {
  puts "eco_timing.tcl: $violations routing violations after repair"
  exit 1
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $eco_set [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    incr added
  }
}
puts $report "repair_cells_added $added"
close $report
write_db $::env(STAGE_OUTPUT)
