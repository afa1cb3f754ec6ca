proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

# measurement, inside openroad
if {[info commands read_db] != ""} {
  set mode $::env(CLOCK_REPORT_MODE)
  set corner $::env(CLOCK_REPORT_CORNER)
  set_thread_count $::env(NUM_CORES)
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(CLOCK_REPORT_ODB)
  source [file dirname [info script]]/rc.tcl
  set ::clock_tree_built 1
  if {$mode == "func"} {
    read_sdc $::env(SDC_FUNC)
  } else {
    read_sdc $::env(SDC_SHIFT)
  }
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # a routed database is timed on extracted wires, scaled per corner as at sign-off
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef [file rootname $::env(CLOCK_REPORT_OUT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    estimate_parasitics -placement
  }

  # the timing graph is built here, because get_property reads arrivals off it but never builds
  # it and read_spef leaves it unbuilt. without this openroad crashes on a routed database
  sta::find_timing -full_update

  proc pin_name {inst pin} {
    return "[string map {\\/ / \\[ \\[ \\] \\]} [$inst getName]]/$pin"
  }

  # the group gate a clock pin hangs from, through buffers, inverters, delay cells and the muxes
  # that the mode's case analysis sets
  proc group_of {iterm} {
    set inverted 0
    set muxed 0
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver == {}} {
        return {}
      }
      set inst [$driver getInst]
      if {[regexp {(core|link|flash)_gate_g([0-3])\\?/u_cell$} [$inst getName] -> tree group]} {
        return [list $tree $group $inverted $muxed]
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_IOPad* $master]} {
        return [list pad [$inst getName]]
      }
      if {[string match sg13g2_mux2_* $master]} {
        set select [sta::pin_sim_logic_value [get_pins [pin_name $inst S]]]
        if {$select != 0 && $select != 1} {
          return {}
        }
        set iterm [$inst findITerm A$select]
        set muxed 1
        continue
      }
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return {}
      }
      set iterm [$inst findITerm A]
    }
    return {}
  }

  if {$mode == "func"} {
    foreach {tree clock} {core core_clk link link_clk flash flash_clk} {
      set half($tree) [expr {[get_property [get_clocks $clock] period] / 2}]
    }
  } else {
    set test_half [expr {[get_property [get_clocks test_clk] period] / 2}]
  }

  # clock pins below group gates
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
          lappend pins $iterm
        }
      }
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      set name [pin_name $inst [[$iterm getMTerm] getName]]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      set clocked [expr {$arrival != "" && abs($arrival) < 1e9}]

      # clocked pins outside every group are a clock of their own where the core clock pad drives
      # them with no group gate (the shift phase ring), and are listed apart where another pad does
      # (the read capture registers on the returned strobes in func)
      set group [group_of $iterm]
      if {[lindex $group 0] == "pad"} {
        if {$clocked} {
          if {[string match *core_clk* [lindex $group 1]]} {
            lappend latencies(root) [list $arrival $name root]
          } else {
            lappend latencies(other) [list $arrival $name other]
          }
        }
        continue
      }
      if {$group == {}} {
        if {$clocked} {
          lappend latencies(other) [list $arrival $name other]
        }
        continue
      }
      if {!$clocked} {
        fail "no arrival at $name"
      }
      lassign $group tree g inverted muxed
      if {$mode == "func"} {
        set latency [expr {$arrival - $inverted * $half($tree)}]
        set key $tree
      } else {
        set latency [expr {$arrival - 2 * $g * $test_half - $inverted * $test_half}]
        set key g$g
      }

      # a group counts every clock pin below its gates. the classes that the tree builds apart
      # are listed too, to show which of them sets the spread
      if {[$master isBlock]} {
        set class sram
      } elseif {$muxed} {
        set class capture
      } elseif {$inverted} {
        set class fall
      } else {
        set class rise
      }
      set pin [list $latency $name $class]
      lappend latencies($key) $pin
      lappend latencies($key,$class) $pin
      if {$mode == "shift"} {
        lappend latencies($key,$tree) $pin
      }
      incr count
    }
  }
  if {$count == 0} {
    fail "no clock pin below a group gate"
  }

  # one line a set of pins with its earliest and latest pin, and every pin in a list of its own
  set out [open $::env(CLOCK_REPORT_OUT) w]
  foreach key [lsort [array names latencies]] {
    set pins [lsort -real -index 0 $latencies($key)]
    set values {}
    foreach pin $pins {
      lappend values [lindex $pin 0]
    }
    lassign [lindex $pins 0] low first first_class
    lassign [lindex $pins end] high last last_class
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%s %s %s pins %d min %.3f mean %.3f max %.3f skew %.3f first %s %s last %s %s" \
      $mode $corner $key [llength $values] $low $mean $high [expr {$high - $low}] $first_class $first $last_class $last]
  }
  close $out
  set out [open [file rootname $::env(CLOCK_REPORT_OUT)]_pins.txt w]
  foreach key [lsort [array names latencies]] {
    if {[string first , $key] >= 0} {
      continue
    }
    foreach pin [lsort -real -index 0 $latencies($key)] {
      lassign $pin latency name class
      puts $out [format "%s %.3f %s %s" $key $latency $class $name]
    }
  }
  close $out
  exit 0
}

# driver in tclsh, which runs this file again in openroad for each mode and corner
set odb {}
set report {}
set insertion_limit 3.5
set skew_limit 0.6
for {set i 0} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    --odb {
      set odb [file normalize [lindex $argv [incr i]]]
    }
    --report {
      set report [lindex $argv [incr i]]
    }
    --limit {
      set insertion_limit [lindex $argv [incr i]]
      set skew_limit [lindex $argv [incr i]]
    }
    default {
      fail "usage: tclsh clock_report.tcl --odb DB \[--report FILE\] \[--limit INSERTION_NS SKEW_NS\]"
    }
  }
}
if {$odb == {} || ![file exists $odb]} {
  fail "no database '$odb'"
}
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]} {
  fail "limits must be numbers"
}
foreach name {SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES SDC_FUNC SDC_SHIFT PLATFORM_VIEWS RCX_RULES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}

# the core tree in func and each shift group across all three trees, every clock pin below their
# gates, against both limits
set lines {}
set misses 0
set script [file normalize [info script]]
if {$report != {}} {
  set stem [file rootname [file normalize $report]]
} else {
  set stem [file join [file dirname $odb] clock_report]
}
foreach corner {slow typ fast} {
  foreach mode {func shift} {
    set out ${stem}_${mode}_$corner.txt
    file delete $out [file rootname $out]_pins.txt
    set ::env(CLOCK_REPORT_MODE) $mode
    set ::env(CLOCK_REPORT_CORNER) $corner
    set ::env(CLOCK_REPORT_ODB) $odb
    set ::env(CLOCK_REPORT_OUT) $out
    set failed [catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $script 2>@1} log]
    file delete [file rootname $out].spef
    if {$failed} {
      puts $log
      fail "the $mode session at $corner failed"
    }
    if {![file exists $out]} {
      fail "the $mode session at $corner wrote no figures"
    }
    set file [open $out]
    set figures [split [string trim [read $file]] "\n"]
    close $file
    set held [expr {$mode == "func" ? {core root} : {g0 g1 g2 g3 root}}]
    set bound {}
    set counts [dict create]
    foreach line $figures {
      if {![regexp {^(\S+) (\S+) (\S+) pins (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+) first \S+ \S+ last \S+ \S+$} $line -> - - key pins low mean high skew]} {
        fail "unparsed line: $line"
      }
      dict set counts $key $pins
      if {$key in $held} {
        lappend bound $key
        set verdict ok
        if {$high >= $insertion_limit || $skew >= $skew_limit} {
          set verdict MISS
          incr misses
        }
        lappend lines "$verdict $line"
      } else {
        lappend lines "   $line"
      }
    }
    if {[lsort $bound] != [lsort $held]} {
      fail "$mode at $corner measured [join [lsort $bound]] instead of [join [lsort $held]]"
    }

    # a held group is the sum of its classes
    foreach key [lsearch -all -inline -not $held root] {
      set sum 0
      foreach class {rise fall sram capture} {
        if {[dict exists $counts $key,$class]} {
          incr sum [dict get $counts $key,$class]
        }
      }
      if {$sum != [dict get $counts $key]} {
        fail "$mode at $corner: $key has [dict get $counts $key] pins but its classes $sum"
      }
    }
  }
}
set text "limits: insertion under $insertion_limit ns, skew under $skew_limit ns over every clock pin of the core tree in func, of each group g0 to g3 in shift and of the shift phase ring (root)
listed within each group, and in shift for each tree too: rise (rising-edge flops), fall (falling-edge flops), sram (SRAM clock pins), capture (read capture registers behind the strobe muxes)
other: registers on the returned strobes in func, judged by the sign-off's port skew
first and last: the class and name of the earliest and the latest pin
[join $lines \n]"
puts $text
if {$report != {}} {
  set file [open $report w]
  puts $file $text
  close $file
}
if {$misses > 0} {
  puts "clock_report: $misses misses"
  exit 1
}
exit 0
