source [file dirname [info script]]/load.tcl

set chain_count 8
source [file dirname [info script]]/scan_common.tcl

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along a Hilbert curve over the core, so that neighbours on a chain are neighbours on the die
proc hilbert {x y} {
  set order 10
  set side [expr {1 << $order}]
  set distance 0
  for {set scale [expr {$side / 2}]} {$scale > 0} {set scale [expr {$scale / 2}]} {
    set rx [expr {($x & $scale) > 0}]
    set ry [expr {($y & $scale) > 0}]
    incr distance [expr {$scale * $scale * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $distance
}

set core [$block getCoreArea]
proc curve_position {x y} {
  global core
  set scale [expr {1023.0 / max([$core dx], [$core dy])}]
  return [hilbert [expr {int(($x - [$core xMin]) * $scale)}] [expr {int(($y - [$core yMin]) * $scale)}]]
}

# core point beside a pad, the same as the pad-side stage takes
proc pad_point {pad} {
  global core
  set box [$pad getBBox]
  set margin 5000
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 4 * $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - 4 * $margin)}]
  return [list $x $y]
}

# read capture registers behind a dq pad's input, and the DDR launch registers ahead of its output
proc pad_registers {pad} {
  set registers {}
  set queue {}
  set net [[$pad findITerm p2c] getNet]
  if {$net != "NULL"} {
    lappend queue $net
  }
  while {$queue != {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {$master == "sg13g2_sdfrbp_1" && [[$iterm getMTerm] getName] == "D"} {
        lappend registers $inst
      }
    }
  }

  set seen {}
  set queue {}
  set net [[$pad findITerm c2p] getNet]
  if {$net != "NULL"} {
    lappend queue $net
  }
  while {$queue != {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {$master == "sg13g2_sdfrbp_1"} {
      if {[regexp {dq_(falling|rising)\\?\[} [$inst getName]]} {
        lappend registers $inst
      }
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {[string match sg13g2_IOPad* $master] || $loads > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $registers
}

# these registers end up beside their pads, so the chains are ordered with them there
set at_pad {}
foreach port {a b} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set pad [port_pad "f${port}_dq\[$bit\]"]
    foreach inst [pad_registers $pad] {
      dict set at_pad [$inst getName] [pad_point $pad]
    }
  }
}
puts "stitch: [dict size $at_pad] read capture and launch registers taken at their dq pads"

proc flop_point {inst} {
  if {[dict exists $::at_pad [$inst getName]]} {
    return [dict get $::at_pad [$inst getName]]
  }
  return [center $inst]
}

# scan flops and their groups
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_sdfrbp_1"} {
    lappend flops $inst
    set group([$inst getName]) [clock_group $inst]
    if {$group([$inst getName]) == {}} {
      utl::error FLW 32 "clock of [$inst getName] reaches no group gate"
    }
  }
}
set flop_count [llength $flops]

# a synchroniser's stages travel as one unit, first stage ahead of the second
set unit_of_first {}
set paired {}
foreach inst $flops {
  set name [$inst getName]
  if {![regexp $sync_first_regex $name]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net == "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "D" && [[$load getMaster] getName] == "sg13g2_sdfrbp_1"
        && [regsub $sync_first_regex $name {} stem] && [regsub {stage2(\\?\[\d+\\?\])?} [$load getName] {} load_stem]
        && $stem == $load_stem} {
      dict set unit_of_first $name [list $inst $load]
      dict set paired [$load getName] 1
    }
  }
}

# units by class (group, edge and tree), each unit at the mean point of its flops
set class_units {}
set unit_count 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} {
    continue
  }
  if {[dict exists $unit_of_first $name]} {
    set members [dict get $unit_of_first $name]
  } else {
    set members [list $inst]
  }
  set x 0
  set y 0
  foreach member $members {
    lassign [flop_point $member] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set id $unit_count
  incr unit_count
  set unit_x($id) [expr {$x / [llength $members]}]
  set unit_y($id) [expr {$y / [llength $members]}]
  set unit_last($id) [[lindex $members end] getName]
  lassign $group($name) g inverted tree
  dict lappend class_units [list $g [expr {$inverted ? "fall" : "rise"}] $tree] \
    [list [curve_position $unit_x($id) $unit_y($id)] $members $id]
}

# classes by group, falling edge first, then tree by tree to keep crossings between trees (each
# needs a lockup latch or hold buffers) to a few, each class along the curve. the list runs g3
# to g0 and each chain takes the next stretch of it, so a chain visits the groups in descending
# firing order, each at most once. every other class runs the curve backwards, so that a chain
# crossing into the next class stays in the same part of the core
set ordered {}
set backward 0
foreach g {3 2 1 0} {
  set group_count($g) 0
  foreach edge {fall rise} {
    foreach tree {flash core link} {
      set class [list $g $edge $tree]
      if {![dict exists $class_units $class]} {
        continue
      }
      set run [lsort -integer -index 0 [dict get $class_units $class]]
      if {$backward} {
        set run [lreverse $run]
      }
      set backward [expr {!$backward}]
      foreach unit $run {
        lassign $unit position members id
        lappend ordered [list $g $members $class $id]
        incr group_count($g) [llength $members]
      }
    }
  }
}

# F mod 8 chains hold ceil(F/8) flops and the rest floor(F/8)
set short_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$short_length + ($c < $long_chains)}]
  set chain {}
  set taken 0
  while {$taken < $length} {
    if {[llength $ordered] == 0} {
      utl::error FLW 33 "flops ran out on chain $c"
    }
    set unit [lindex $ordered 0]
    set size [llength [lindex $unit 1]]
    if {$taken + $size > $length} {
      # a synchroniser pair that would overrun waits for the next single flop of the same group
      set pick -1
      for {set i 1} {$i < [llength $ordered]} {incr i} {
        set other [lindex $ordered $i]
        if {[lindex $other 0] != [lindex $unit 0]} {
          break
        }
        if {[llength [lindex $other 1]] == 1} {
          set pick $i
          break
        }
      }
      if {$pick < 0} {
        utl::error FLW 34 "chain $c cannot be filled to $length without splitting a synchroniser"
      }
      set unit [lindex $ordered $pick]
      set ordered [lreplace $ordered $pick $pick]
    } else {
      set ordered [lrange $ordered 1 end]
    }
    lappend chain $unit
    incr taken [llength [lindex $unit 1]]
  }
  lappend chains $chain
}

# chain ends, scan-in from fa_dq[3:0] and fb_dq[3:0] and scan-out to fa_dq[7:4] and fb_dq[7:4]
proc chain_port {c} {
  if {$c < 4} {
    return [list fa_dq $c]
  }
  return [list fb_dq [expr {$c - 4}]]
}

proc distance {a b} {
  global unit_x unit_y
  return [expr {abs($unit_x($a) - $unit_x($b)) + abs($unit_y($a) - $unit_y($b))}]
}

proc nearest_unit {ids x y skip} {
  global unit_x unit_y
  set best {}
  set best_distance {}
  foreach id $ids {
    if {[lsearch -exact $skip $id] >= 0} {
      continue
    }
    set d [expr {abs($unit_x($id) - $x) + abs($unit_y($id) - $y)}]
    if {$best == {} || $d < $best_distance} {
      set best $id
      set best_distance $d
    }
  }
  return $best
}

proc closest_pair {from to skip} {
  global unit_x unit_y
  set best {}
  set best_distance {}
  foreach a $from {
    if {$a == $skip} {
      continue
    }
    set ax $unit_x($a)
    set ay $unit_y($a)
    foreach b $to {
      set d [expr {abs($unit_x($b) - $ax) + abs($unit_y($b) - $ay)}]
      if {$best == {} || $d < $best_distance} {
        set best [list $a $b]
        set best_distance $d
      }
    }
  }
  return $best
}

# nearest-neighbour path from start to end, then 2-opt moves with both ends held, each among
# the eight nearest units of a flop
proc short_path {ids start end} {
  global unit_x unit_y
  if {[llength $ids] == 1} {
    return $ids
  }
  set left {}
  foreach id $ids {
    if {$id != $start && $id != $end} {
      lappend left $id
    }
  }
  set path [list $start]
  set current $start
  while {$left != {}} {
    set x $unit_x($current)
    set y $unit_y($current)
    set best 0
    set best_distance -1
    set k 0
    foreach id $left {
      set d [expr {abs($unit_x($id) - $x) + abs($unit_y($id) - $y)}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $k
        set best_distance $d
      }
      incr k
    }
    set current [lindex $left $best]
    lappend path $current
    set left [lreplace $left $best $best]
  }
  lappend path $end

  set n [llength $path]
  if {$n < 4} {
    return $path
  }
  foreach a $path {
    set ranked {}
    foreach b $path {
      if {$b != $a} {
        lappend ranked [list [distance $a $b] $b]
      }
    }
    set near($a) [lrange [lsort -integer -index 0 $ranked] 0 7]
  }
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    set i 0
    foreach id $path {
      set at($id) $i
      incr i
    }
    for {set i 0} {$i < $n} {incr i} {
      set a [lindex $path $i]
      foreach side {next previous} {
        set b [lindex $path [expr {$side == "next" ? $i + 1 : $i - 1}]]
        if {$b == {} || ($side == "previous" && $i == 0)} {
          continue
        }
        set ab [distance $a $b]
        foreach pair $near($a) {
          lassign $pair ac c
          if {$ac >= $ab} {
            break
          }
          set j $at($c)
          set range {}
          if {$side == "next" && $j > $i + 1 && $j < $n - 1} {
            set d [lindex $path [expr {$j + 1}]]
            set gain [expr {$ab + [distance $c $d] - $ac - [distance $b $d]}]
            set range [list [expr {$i + 1}] $j]
          } elseif {$side == "next" && $j < $i} {
            set d [lindex $path [expr {$j + 1}]]
            set gain [expr {$ab + [distance $c $d] - $ac - [distance $d $b]}]
            set range [list [expr {$j + 1}] $i]
          } elseif {$side == "previous" && $j < $i - 1 && $j > 0} {
            set d [lindex $path [expr {$j - 1}]]
            set gain [expr {$ab + [distance $d $c] - $ac - [distance $d $b]}]
            set range [list $j [expr {$i - 1}]]
          } elseif {$side == "previous" && $j > $i + 1} {
            set d [lindex $path [expr {$j - 1}]]
            set gain [expr {$ab + [distance $d $c] - $ac - [distance $b $d]}]
            set range [list $i [expr {$j - 1}]]
          }
          if {$range != {} && $gain > 0} {
            lassign $range first last
            set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] \
              [lrange $path [expr {$last + 1}] end]]
            for {set k $first} {$k <= $last} {incr k} {
              set at([lindex $path $k]) $k
            }
            set improved 1
            break
          }
        }
        set a [lindex $path $i]
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

# stretches of one class in a chain
set by_id {}
foreach chain $chains {
  foreach unit $chain {
    dict set by_id [lindex $unit 3] $unit
  }
}
set class_pieces {}
set c 0
foreach chain $chains {
  set piece_count($c) 0
  set last_class {}
  foreach unit $chain {
    lassign $unit g members class id
    if {$class != $last_class} {
      set k $piece_count($c)
      incr piece_count($c)
      set piece_class($c,$k) $class
      set piece_ids($c,$k) {}
      dict lappend class_pieces $class [list $c $k]
      set last_class $class
    }
    lappend piece_ids($c,$k) $id
  }
  incr c
}

proc flop_total {ids} {
  set total 0
  foreach id $ids {
    incr total [llength [lindex [dict get $::by_id $id] 1]]
  }
  return $total
}

# a stretch whose class is shared with other chains, and which is shorter than the class next to
# it that its chain holds whole, takes the single flops of its class nearest that class. a short
# stretch at the end of a run otherwise sits wherever the curve left it, far from the pad
# registers that follow it
proc draw_near {c k target} {
  global piece_ids piece_class class_pieces unit_x unit_y
  set ranked {}
  foreach place [dict get $class_pieces $piece_class($c,$k)] {
    foreach id $piece_ids([join $place ,]) {
      if {[flop_total [list $id]] > 1} {
        continue
      }
      set best -1
      foreach other $target {
        set d [expr {abs($unit_x($id) - $unit_x($other)) + abs($unit_y($id) - $unit_y($other))}]
        if {$best < 0 || $d < $best} {
          set best $d
        }
      }
      lappend ranked [list $best $id]
    }
  }
  set singles [lmap id $piece_ids($c,$k) {if {[flop_total [list $id]] == 1} {set id} else continue}]
  set chosen [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {[llength $singles] - 1}]] {lindex $entry 1}]
  set released [lmap id $singles {if {[lsearch -exact $chosen $id] < 0} {set id} else continue}]
  foreach place [dict get $class_pieces $piece_class($c,$k)] {
    if {$place == [list $c $k]} {
      continue
    }
    set key [join $place ,]
    set piece_ids($key) [lmap id $piece_ids($key) {
      if {[lsearch -exact $chosen $id] >= 0} {
        set id [lindex $released 0]
        set released [lrange $released 1 end]
      }
      set id
    }]
  }
  set piece_ids($c,$k) [concat [lmap id $piece_ids($c,$k) {if {[flop_total [list $id]] > 1} {set id} else continue}] $chosen]
}

for {set c 0} {$c < $chain_count} {incr c} {
  for {set k 0} {$k < $piece_count($c) - 1} {incr k} {
    set next [expr {$k + 1}]
    set shared_here [expr {[llength [dict get $class_pieces $piece_class($c,$k)]] > 1}]
    set shared_next [expr {[llength [dict get $class_pieces $piece_class($c,$next)]] > 1}]
    set size_here [flop_total $piece_ids($c,$k)]
    set size_next [flop_total $piece_ids($c,$next)]
    if {$shared_here && !$shared_next && $size_here < $size_next} {
      draw_near $c $k $piece_ids($c,$next)
    } elseif {!$shared_here && $shared_next && $size_next < $size_here} {
      draw_near $c $next $piece_ids($c,$k)
    }
  }
}

# each stretch is ordered by placement. it starts at its unit nearest the flop ahead (or the
# scan-in pad), and ends at its unit nearest the next stretch (or the scan-out pad)
set placed_chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [chain_port $c] port bit
  set start [nearest_unit $piece_ids($c,0) {*}[pad_point [port_pad "$port\[$bit\]"]] {}]
  set placed {}
  for {set k 0} {$k < $piece_count($c)} {incr k} {
    set piece $piece_ids($c,$k)
    set skip [expr {[llength $piece] > 1 ? $start : {}}]
    if {$k < $piece_count($c) - 1} {
      lassign [closest_pair $piece $piece_ids($c,[expr {$k + 1}]) $skip] end next_start
    } else {
      set first_stages [lmap id $piece {if {[regexp $sync_first_regex $unit_last($id)]} {set id} else continue}]
      set end [nearest_unit $piece {*}[pad_point [port_pad "$port\[[expr {$bit + 4}]\]"]] [concat $skip $first_stages]]
      if {$end == {}} {
        utl::error FLW 37 "chain $c has no unit to end on"
      }
    }
    foreach id [short_path $piece $start $end] {
      lappend placed [dict get $by_id $id]
    }
    if {$k < $piece_count($c) - 1} {
      set start $next_start
    }
  }
  lappend placed_chains $placed
}
set chains $placed_chains

source [file dirname [info script]]/scan_ports.tcl

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/chains.txt w]
puts $report "flops $flop_count"
foreach g {0 1 2 3} {
  puts $report "group g$g $group_count($g)"
}
set c 0
foreach chain $chains {
  lassign [chain_port $c] port bit
  set source [pad_core_net "$port\[$bit\]" p2c]
  set sink_loads [scan_out_loads $port [expr {$bit + 4}]]
  set names {}
  set groups {}
  set tree_changes 0
  set last_tree {}
  foreach unit $chain {
    lassign $unit g members
    foreach inst $members {
      [$inst findITerm SCD] connect $source
      set source [q_net $inst]
      set tree [lindex $group([$inst getName]) 2]
      set edge [expr {[lindex $group([$inst getName]) 1] ? "fall" : "rise"}]
      lappend names "g$g $tree $edge [$inst getName]"
      if {[lindex $groups end] != $g} {
        lappend groups $g
      } elseif {$tree != $last_tree} {
        incr tree_changes
      }
      set last_tree $tree
    }
  }
  foreach iterm $sink_loads {
    $iterm disconnect
    $iterm connect $source
  }
  puts $report "chain $c length [llength $names] in $port\[$bit\] out $port\[[expr {$bit + 4}]\] groups [join [lmap g $groups {set g "g$g"}] ,] tree_changes_within_group $tree_changes"
  foreach name $names {
    puts $report "  $name"
  }
  incr c
}
close $report

# the read capture and launch registers go beside their pads before repair. left where placement
# put them, repair buffers their long hops there, and after the pad-side move those buffers
# would sit far off the path between two registers at the pads
dict for {name point} $at_pad {
  set inst [$block findInst $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# design rules are repaired before legalizing, because the synthesis buffers were removed at the
# floorplan and resets, scan enable and the chains are still unbuffered
source [file dirname [info script]]/repair_rules.tcl

# a buffer is placed behind each non-clock input pad with many loads (scan_enable reaches every
# flop) and its case analysis is lifted, because repair leaves nets driven by a pad alone and
# nets held by case analysis
set clock_ports {core_clk rx_clk flash_clk fa_dqs fb_dqs}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" || [lsearch $clock_ports $port] >= 0} {
    continue
  }
  set net [pad_core_net $port p2c]
  if {$net != "NULL" && [llength [$net getITerms]] > 32} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
      -buffer_name ${port}_root -net_name ${port}_core
    unset_case_analysis [get_ports $port]
  }
}
estimate_parasitics -placement
repair_design {*}$::repair_design_args
detailed_placement
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
