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

      # clocked pins outside every group are a class of their own where the core clock pad drives
      # them with no group gate (the shift phase ring), and are listed apart where another pad does
      # (the read capture registers on the returned strobes in func)
      set group [group_of $iterm]
      if {[lindex $group 0] == "pad"} {
        if {$clocked} {
          if {[string match *core_clk* [lindex $group 1]]} {
            lappend latencies([expr {$mode == "func" ? "core,root" : "root"}]) $arrival
          } else {
            lappend latencies(other) $arrival
          }
        }
        continue
      }
      if {$group == {}} {
        if {$clocked} {
          lappend latencies(other) $arrival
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
      # SRAM clock pins, read capture registers behind their strobe muxes and falling-edge flops
      # are classes of their own, each held to both limits. SRAM clock pins may be early to help
      # the read path, the capture registers have the mux and its buffer where other flops have
      # a leaf buffer, and falling-edge flops take the pad's slower falling edge. skew between
      # the rising and falling flops of one group is left to the half-cycle paths' timing
      if {[$master isBlock]} {
        lappend latencies($key,sram) $latency
      } elseif {$muxed} {
        lappend latencies($key,capture) $latency
      } elseif {$inverted} {
        lappend latencies($key,fall) $latency
      } else {
        lappend latencies($key) $latency
        lappend latencies($key,$tree) $latency
      }
      incr count
    }
  }
  if {$count == 0} {
    fail "no clock pin below a group gate"
  }
  set out [open $::env(CLOCK_REPORT_OUT) w]
  foreach key [lsort [array names latencies]] {
    set values $latencies($key)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%s %s %s pins %d min %.3f mean %.3f max %.3f skew %.3f" \
      $mode $corner $key [llength $values] $low $mean $high [expr {$high - $low}]]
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

# the core clock in func, and each shift group across all three trees, against both limits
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
    file delete $out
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
    set bound {}
    foreach line $figures {
      if {![regexp {^(\S+) (\S+) (\S+) pins (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$} $line -> - - key pins low mean high skew]} {
        fail "unparsed line: $line"
      }
      if {[regexp {^(core|g[0-3]),(sram|fall|capture|root)$} $key -> owner] && ($mode == "shift" || $owner == "core")
          || ($mode == "shift" && $key == "root")} {
        set verdict ok
        if {$high >= $insertion_limit || $skew >= $skew_limit} {
          set verdict MISS
          incr misses
        }
        lappend lines "$verdict $line"
      } elseif {($mode == "func" && $key == "core") || ($mode == "shift" && [regexp {^g[0-3]$} $key])} {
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
    set expected [expr {$mode == "func" ? "core" : "g0 g1 g2 g3"}]
    if {[lsort $bound] != $expected} {
      fail "$mode at $corner measured [join $bound] instead of $expected"
    }
  }
}
set text "limits: insertion under $insertion_limit ns, skew under $skew_limit ns, for each group (core in func, g0 to g3 in shift) and for each class apart
classes apart: sram (SRAM clock pins), capture (read capture registers behind the strobe muxes), fall (falling-edge flops), root (the shift phase ring on the ungated core clock)
other: registers on the returned strobes in func, judged by the sign-off's port skew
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
