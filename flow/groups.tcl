source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/scan_common.tcl

# group gates and scan flops by tree and group
set gate_net {}
foreach inst [$block getInsts] {
  if {[regexp $group_gate_regex [$inst getName] -> tree group]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set gate_net $tree $group [$iterm getNet]
      }
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_sdfrbp_1"} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
proc count_groups {} {
  global flops size falling
  array unset size
  foreach g {0 1 2 3} {
    set falling($g) 0
    foreach tree {core link flash} {
      set size($tree,$g) 0
    }
  }
  foreach inst $flops {
    lassign [clock_group $inst] g inverted tree
    incr size($tree,$g)
    incr falling($g) $inverted
  }
}
count_groups
array set before [array get size]

# the RTL clocks whole units from one group gate, so the groups come out uneven. flops are moved
# between the group gates of their tree, which func and capture open together, so only a flop's
# shift slot changes. synchronizer stages and flops behind an inverter or a strobe mux stay put
foreach g {0 1 2 3} {
  set total($g) 0
  foreach tree {core link flash} {
    incr total($g) $size($tree,$g)
  }
  set target($g) [expr {$flop_count / 4 + ($g < $flop_count % 4)}]
}

# group starts are moved just past any chain head that would land on a falling-edge flop. chains
# run g3 to g0 with falling-edge flops first in each group, and a chain starting there would take
# scan-in half a shift clock after the tester drives it
set chain_count 8
set heads {}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend heads [expr {$c * ($flop_count / $chain_count) + min($c, $flop_count % $chain_count)}]
}
if {$falling(3) > 0} {
  utl::error FLW 51 "g3 has $falling(3) falling-edge flops, and chain 0 starts on one"
}
set start 0
set group_start(3) 0
foreach g {2 1 0} {
  set start [expr {$start + $target([expr {$g + 1}])}]
  foreach head $heads {
    if {$falling($g) > 0 && $start <= $head && $head < $start + $falling($g)} {
      set start [expr {$head + 2}]
    }
  }
  set group_start($g) $start
}
set target(3) $group_start(2)
set target(2) [expr {$group_start(1) - $group_start(2)}]
set target(1) [expr {$group_start(0) - $group_start(1)}]
set target(0) [expr {$flop_count - $group_start(0)}]
set moved {}
foreach tree {core link flash} {
  foreach donor {0 1 2 3} {
    if {$total($donor) <= $target($donor)} {
      continue
    }
    set donor_net [dict get $gate_net $tree $donor]
    set movable {}
    foreach iterm [$donor_net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] == "sg13g2_sdfrbp_1" && [[$iterm getMTerm] getName] == "CLK"
          && ![regexp $sync_first_regex [$inst getName]] && ![regexp {stage2(\\?\[\d+\\?\])?} [$inst getName]]} {
        lappend movable $inst
      }
    }
    if {[llength $movable] == 0} {
      continue
    }

    # slices along the longer side of the donor's flops, so each gate keeps a compact cluster
    set xs {}
    set ys {}
    foreach inst $movable {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach inst $movable {
      lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set movable [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

    foreach receiver {0 1 2 3} {
      if {$receiver == $donor || ![dict exists $gate_net $tree $receiver]} {
        continue
      }
      set count [expr {min($total($donor) - $target($donor), $target($receiver) - $total($receiver), [llength $movable])}]
      if {$count <= 0} {
        continue
      }
      set receiver_net [dict get $gate_net $tree $receiver]
      foreach inst [lrange $movable 0 [expr {$count - 1}]] {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $receiver_net
      }
      set movable [lrange $movable $count end]
      incr total($donor) -$count
      incr total($receiver) $count
      lappend moved "$tree g$donor -> g$receiver $count"
    }
  }
}

count_groups
set report [open $::env(REPORTS_DIR)/groups.txt w]
puts $report "flops $flop_count falling g0 $falling(0) g1 $falling(1) g2 $falling(2)"
foreach tree {core link flash} {
  puts $report "$tree before [join [lmap g {0 1 2 3} {set before($tree,$g)}]] after [join [lmap g {0 1 2 3} {set size($tree,$g)}]]"
}
foreach g {0 1 2 3} {
  set sum 0
  foreach tree {core link flash} {
    incr sum $size($tree,$g)
  }
  puts $report "group g$g $sum target $target($g)"
  set sums($g) $sum
}
foreach line $moved {
  puts $report "moved $line"
}
close $report

set quarter [expr {$flop_count / 4.0}]
foreach g {0 1 2 3} {
  if {abs($sums($g) - $quarter) > 0.02 * $quarter} {
    utl::error FLW 50 "group g$g holds $sums($g) of $flop_count scan flops after balancing"
  }
}

write_db $::env(STAGE_OUTPUT)
