set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
source [file dirname [info script]]/rc.tcl

set mode $::env(MODE)
read_sdc $::env(SDC_[string toupper $mode])

# ideal clocks, placement parasitics, 5% on-chip variation
estimate_parasitics -placement
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report [open $::env(STAGE_OUTPUT) w]
puts $report "${mode}_setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $report "${mode}_setup_tns_slow_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $report "${mode}_hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
puts $report "${mode}_hold_wns_fast_ns [format %.3f [sta::worst_slack -min -corner fast]]"

close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  > [file rootname $::env(STAGE_OUTPUT)]_paths.txt
report_checks -path_delay min -scenes slow -digits 3 >> [file rootname $::env(STAGE_OUTPUT)]_paths.txt
set check_file [file rootname $::env(STAGE_OUTPUT)]_check.txt
check_setup -verbose > $check_file

# unconstrained endpoints stop the flow. each endpoint that check_setup lists is looked up again,
# because the list also holds endpoints that no path reaches (a pad held as an input), endpoints
# whose check the SDC disables and endpoints whose only constraint is a set_max_delay from an
# unclocked port. clock outputs are not data endpoints
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set listed {}
set in_list 0
set check [open $check_file]
foreach line [split [read $check] "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?} $line]} {
    set in_list 1
  } elseif {![regexp {^\s} $line]} {
    set in_list 0
  } elseif {$in_list && [lsearch -exact $clock_ports [string trim $line]] < 0} {
    lappend listed [string trim $line]
  }
}
close $check
set disabled_checks {}
if {[llength $listed] > 0} {
  set disabled_file [file rootname $::env(STAGE_OUTPUT)]_disabled.txt
  report_disabled_edges > $disabled_file
  set disabled [open $disabled_file]
  foreach line [split [read $disabled] "\n"] {
    if {[llength $line] == 4 && [lindex $line 3] == "constraint"} {
      dict set disabled_checks "[lindex $line 0]/[lindex $line 2]" 1
    }
  }
  close $disabled
}
set unconstrained {}
foreach name $listed {
  set endpoint [get_pins -quiet $name]
  if {$endpoint == ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint == ""} {
    lappend unconstrained $name
  } elseif {[dict exists $disabled_checks $name]
            || [llength [find_timing_paths -to $endpoint -path_delay max -unconstrained]] == 0
            || [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    continue
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  utl::error FLW 70 "$mode: [llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] {, }]"
}
