# new cells of the functional ECO are legalized into free sites beside their targets, with every
# start cell locked, and only the nets that the edit touched (ECO_NETS) are routed again
source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
check_placement -verbose
global_connect

set in [open $::env(ECO_NETS)]
set lines [split [string trim [read $in]] "\n"]
set names [lmap line $lines {lindex [split $line " "] 0}]
close $in

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion -congestion_iterations 5

# each pin is disconnected and connected again, which marks the net for the incremental route.
# a net that the edit created is made again here, since the router's net list is read at the start
# of the incremental route and leaves a net that it never saw unrouted
foreach line $lines {
  lassign [split $line " "] name origin
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "eco_route.tcl: no net $name"
    exit 1
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  if {$origin == "new"} {
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
# a new load on a start net more than 100 um from the net's driver is isolated by an
# sg13g2_buf_4 beside the driver, since on trial t38 a new gate 324 um from a start nand2_2 on a
# critical path added 31 fF to it and cost the path 0.18 ns. a load more than 400 um away gets a chain of buffers on the
# straight line, one every 400 um: on trial t38 the write-enable register's output reached both
# flash ports' synchronizers over 1 mm of one wire, and the router ended with 143 shorts of it to
# the Metal5 supply straps. repair_design cannot serve here, since it also sizes and buffers start
# cells
set in [open $::env(ECO_LOADS)]
set new_loads [dict create]
foreach line [split [string trim [read $in]] "\n"] {
  lassign [split $line " "] inst pin
  dict set new_loads $inst/$pin 1
}
close $in
set origins [dict create]
foreach line $lines {
  lassign [split $line " "] name origin
  dict set origins $name $origin
}
set step [expr {400 * $dbu}]
set near [expr {100 * $dbu}]
set max_fanout 8
set buffer_count 0
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set start_net [expr {[dict get $origins $name] == "start"}]
  set anchors {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend anchors [pin_point $iterm]
    }
  }
  if {$anchors == {}} {
    continue
  }
  # a start net that the new loads take over the Liberty fanout limit of 8 gives all its new
  # loads one sg13g2_buf_4 beside its driver (r35: eight start nets, most of them repair
  # buffers' outputs at 8, went to 9 to 11 and failed the sign-off's fanout check). clock nets
  # are left to the edit, which picks a leaf with room
  set load_count 0
  set grouped {}
  set clock_net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr load_count
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $new_loads $load]} {
        lappend grouped $load
      }
      if {[[$iterm getMTerm] getName] == "CLK"} {
        set clock_net 1
      }
    }
  }
  if {$start_net && !$clock_net && $load_count > $max_fanout && $grouped != {}} {
    lassign [lindex $anchors 0] x0 y0
    incr buffer_count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $grouped] \
      -location [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]] -buffer_name eco_buffer_$buffer_count \
      -net_name eco_buffer_net_$buffer_count
    set load [lindex $grouped 0]
    set slash [string last / $load]
    set load_iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] findITerm [string range $load [expr {$slash + 1}] end]]
    set net [$load_iterm getNet]
    set start_net 0
    set anchors {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {![string match eco_buffer_${buffer_count}* [[$iterm getInst] getName]]} {
          puts "eco_route.tcl: no buffer eco_buffer_$buffer_count ahead of $load"
          exit 1
        }
        lappend anchors [pin_point $iterm]
        set group_buffer [[$iterm getInst] getName]
      }
    }
    puts "eco_route.tcl: $name at $load_count loads, its [llength $grouped] new loads behind $group_buffer"
  }
  foreach iterm [$net getITerms] {
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || ![dict exists $new_loads $load]} {
      continue
    }
    lassign [pin_point $iterm] x1 y1
    set distance {}
    foreach point $anchors {
      lassign $point x y
      set d [expr {abs($x1 - $x) + abs($y1 - $y)}]
      if {$distance == {} || $d < $distance} {
        set distance $d
        set x0 $x
        set y0 $y
      }
    }
    set pieces [expr {int(ceil($distance / double($step)))}]
    set first [expr {$start_net && $distance > $near ? 0 : 1}]
    for {set k [expr {$pieces - 1}]} {$k >= $first} {incr k -1} {
      set x [expr {($x0 + ($x1 - $x0) * $k / double($pieces)) / $dbu}]
      set y [expr {($y0 + ($y1 - $y0) * $k / double($pieces)) / $dbu}]
      incr buffer_count
      set cell [expr {$k == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
        -location [list $x $y] -buffer_name eco_buffer_$buffer_count -net_name eco_buffer_net_$buffer_count
      # insert_buffer appends a number to the name it is given: the next piece takes the input of
      # whatever now drives the load
      set slash [string last / $load]
      set load_iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] findITerm [string range $load [expr {$slash + 1}] end]]
      set inserted {}
      foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inserted [[$iterm getInst] getName]
        }
      }
      if {![string match eco_buffer_${buffer_count}* $inserted]} {
        puts "eco_route.tcl: no buffer eco_buffer_$buffer_count ahead of $load"
        exit 1
      }
      set load $inserted/A
    }
  }
}
puts "eco buffers on long nets: $buffer_count"
detailed_placement
check_placement -verbose
global_connect

global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

set unrouted 0
foreach name $names {
  if {[[$block findNet $name] getWire] == "NULL"} {
    puts "unrouted $name"
    incr unrouted
  }
}
set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "eco nets [llength $names], unrouted $unrouted, routing violations $violations"
if {$unrouted > 0 || $violations > 0} {
  exit 1
}
write_db $::env(STAGE_OUTPUT)
