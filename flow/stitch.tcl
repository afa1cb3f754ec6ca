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
proc curve_position {inst} {
  global core
  lassign [center $inst] x y
  set scale [expr {1023.0 / max([$core dx], [$core dy])}]
  return [hilbert [expr {int(($x - [$core xMin]) * $scale)}] [expr {int(($y - [$core yMin]) * $scale)}]]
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

# units by group, falling edge first, then tree by tree to keep crossings between trees (each
# needs a lockup latch or hold buffers) to a few, then along the curve
set tree_rank {flash 0 core 1 link 2}
foreach g {0 1 2 3} {
  set units($g) {}
}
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
  lassign $group($name) g inverted tree
  lappend units($g) [list [expr {!$inverted}] [dict get $tree_rank $tree] [curve_position $inst] $members]
}
# the list runs g3 to g0 and each chain takes the next stretch of it, so a chain visits the
# groups in descending firing order, each at most once
set ordered {}
foreach g {3 2 1 0} {
  set group_count($g) 0
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $units($g)]]] {
    lappend ordered [list $g [lindex $unit 3]]
    incr group_count($g) [llength [lindex $unit 3]]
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
