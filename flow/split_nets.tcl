# nets whose extracted RC network is split (flow/split_nets.py on the input's SPEF, listed in
# SPLIT_LIST with the pins apart from the driver's piece) lose their wires and are routed again.
# lvs passes on such a net, so its wire joins every pin; the extraction reads it in pieces, so the
# timer sees a pin without its wire. with SPLIT_FLIP = 1 the cells of the pins apart are also
# mirrored about their vertical axis in place (the site and the cells are symmetric in Y), so that
# the router reaches those pins at other points, and every net of those cells is routed again.
# the Makefile extracts the output again and lists what is still split
source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a name from the SPEF, whose escapes are gone, as the database spells it
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object != "NULL"} {
    return $object
  }
  foreach object [$block get${kind}s] {
    if {[string map {\\ {}} [$object getName]] == $name} {
      return $object
    }
  }
  puts "split_nets.tcl: no [string tolower $kind] $name in the database"
  exit 1
}

proc wire_state {net} {
  return [expr {[$net getWire] == "NULL" ? "unrouted" : "routed"}]
}

set in [open $::env(SPLIT_LIST)]
set lines [split [string trim [read $in]] "\n"]
close $in
set flip [expr {[info exists ::env(SPLIT_FLIP)] && $::env(SPLIT_FLIP) == 1}]
set report [open $::env(REPORTS_DIR)/split_nets_$::env(SPLIT_ROUND).txt w]
puts $report "split_nets [llength $lines]"
if {[llength $lines] > 0} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental -allow_congestion -congestion_iterations 5
  set nets [dict create]
  foreach line $lines {
    set net [find_object Net [lindex $line 0]]
    dict set nets [$net getName] $net
    if {!$flip} {
      continue
    }
    foreach pin [lrange $line 1 end] {
      set colon [string last : $pin]
      if {$colon < 0} {
        continue
      }
      set inst [find_object Inst [string range $pin 0 [expr {$colon - 1}]]]
      if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
        puts $report "not mirrored: [$inst getName] is [$inst getPlacementStatus]"
        continue
      }
      set box [$inst getBBox]
      set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set orient [$inst getOrient]
      set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      $inst setOrient $mirrored
      set box [$inst getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] != $before} {
        $inst setLocation [lindex $before 0] [lindex $before 1]
      }
      puts $report "mirrored [$inst getName] $orient -> $mirrored"
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other != "NULL" && ![$other isSpecial]} {
          dict set nets [$other getName] $other
        }
      }
    }
  }
  # the guides are made again too: each pin is disconnected and connected again, which marks
  # the net for the incremental global route
  dict for {name net} $nets {
    puts $report "reroute $name, [wire_state $net] before"
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$flip} {
    global_connect
    check_placement -verbose
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $::env(REPORTS_DIR)/split_nets_congestion_$::env(SPLIT_ROUND).rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/split_nets_drc_$::env(SPLIT_ROUND).rpt -verbose 1
  dict for {name net} $nets {
    puts $report "rerouted $name, [wire_state $net] after"
  }
}
close $report
write_db $::env(STAGE_OUTPUT)
