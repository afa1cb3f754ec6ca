proc fail {message} {
  puts stderr "test_control: $message"
  exit 1
}

# measurement, inside openroad
if {[info commands read_db] != ""} {
  set corner $::env(TEST_CONTROL_CORNER)
  set_thread_count $::env(NUM_CORES)
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(TEST_CONTROL_ODB)
  source [file dirname [info script]]/rc.tcl
  set block [ord::get_db_block]

  # no mode times these pins, so the session sets only what test mode fixes and times nothing else
  set sta_preset_clear_arcs_enabled 1
  create_clock -name pin_clk -period 25.0
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports {fa_dqs fb_dqs}]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {scan_enable rst_n}]
  set_input_delay 0.0 -clock pin_clk [get_ports {scan_enable rst_n}]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  proc pin_name {inst pin} {
    return "[string map {\\/ / \\[ \\[ \\] \\]} [$inst getName]]/$pin"
  }

  # pad cells of every input, so that each pin is timed alone. test_mode and the strobes stay
  # enabled because their constants must still reach the logic
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] == "OUTPUT" || [lsearch {test_mode fa_dqs fb_dqs} $port] >= 0} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad($port) [get_cells [string map {\\/ / \\[ \\[ \\] \\]} [[$iterm getInst] getName]]]
      }
    }
  }
  foreach port {scan_enable rst_n} {
    if {![info exists pad($port)]} {
      fail "no pad cell on $port"
    }
  }
  foreach port [array names pad] {
    if {$port != "scan_enable"} {
      set_disable_timing $pad($port)
    }
  }

  # rst_n reaches the group gates through the clear of the ring flops, so clear arcs are timed.
  # those of the scan flops are cut, because rst_n stays high once the test clock runs and a cleared
  # scan flop reaches the gates only through data that the next shift overwrites
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
      dict set masters [$master getName] $master
    }
  }
  dict for {name master} $masters {
    foreach control {RESET_B SET_B} {
      foreach output {Q Q_N} {
        if {[$master findMTerm $control] != "NULL" && [$master findMTerm $output] != "NULL"} {
          set_disable_timing -from $control -to $output [get_lib_cells */$name]
        }
      }
    }
  }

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
    set spef [file rootname $::env(TEST_CONTROL_OUT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    estimate_parasitics -placement
  }

  # endpoint pins by class
  set endpoints {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {u_clock_reset\\?/(shift_phase|capture_step)} $name]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "CLK"} {
          lappend pins [[$iterm getMTerm] getName]
        }
      }
      lappend endpoints $inst ring $pins
    } elseif {[regexp {(core|link|flash)_gate_g[0-3]\\?/u_cell$} $name]} {
      lappend endpoints $inst group_gate {GATE SCE}
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      lappend endpoints $inst other_gate {GATE SCE}
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend endpoints $inst scan_flop_se {SCE}
      lappend endpoints $inst flop_reset {RESET_B SET_B}
      lappend endpoints $inst flop_data {D SCD}
    } elseif {[string match sg13g2_*df* $master] || [regexp {^sg13g2_dl[hl]} $master]} {
      lappend endpoints $inst flop_reset {RESET_B SET_B}
      lappend endpoints $inst flop_data {D}
    } elseif {[[$inst getMaster] isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![string match *_CLK [[$iterm getMTerm] getName]]} {
          lappend pins [[$iterm getMTerm] getName]
        }
      }
      lappend endpoints $inst memory $pins
    }
  }

  set out [open $::env(TEST_CONTROL_OUT) w]
  foreach port {scan_enable rst_n} {
    if {$port == "rst_n"} {
      unset_disable_timing $pad(rst_n)
      set_disable_timing $pad(scan_enable)
    }
    sta::find_timing -full_update
    array unset latest
    array unset earliest
    array unset count
    foreach {inst class pins} $endpoints {
      foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
          continue
        }
        set name [pin_name $inst $pin]
        set late {}
        set early {}
        foreach edge {rise fall} {
          set value [get_property [get_pins $name] arrival_max_$edge]
          if {$value != "" && abs($value) < 1e9} {
            lappend late $value
          }
          set value [get_property [get_pins $name] arrival_min_$edge]
          if {$value != "" && abs($value) < 1e9} {
            lappend early $value
          }
        }
        if {[llength $late] == 0} {
          continue
        }
        set late [tcl::mathfunc::max {*}$late]
        set early [tcl::mathfunc::min {*}$early]
        if {![info exists count($class)]} {
          set count($class) 0
          set latest($class) [list $late $name]
          set earliest($class) [list $early $name]
        }
        incr count($class)
        if {$late > [lindex $latest($class) 0]} {
          set latest($class) [list $late $name]
        }
        if {$early < [lindex $earliest($class) 0]} {
          set earliest($class) [list $early $name]
        }
      }
    }
    foreach class [lsort [array names count]] {
      puts $out [format "%s %s %s pins %d earliest %.3f latest %.3f at %s" $port $corner $class $count($class) \
        [lindex $earliest($class) 0] [lindex $latest($class) 0] [lindex $latest($class) 1]]
    }
  }
  close $out
  exit 0
}

# driver in tclsh, which runs this file again in openroad for each corner
set odb {}
set report {}
set latest_limit 12.5
for {set i 0} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    --odb {
      set odb [file normalize [lindex $argv [incr i]]]
    }
    --report {
      set report [lindex $argv [incr i]]
    }
    --limit {
      set latest_limit [lindex $argv [incr i]]
    }
    default {
      fail "usage: tclsh test_control.tcl --odb DB \[--report FILE\] \[--limit LATEST_NS\]"
    }
  }
}
if {$odb == {} || ![file exists $odb]} {
  fail "no database '$odb'"
}
if {![string is double -strict $latest_limit]} {
  fail "the limit must be a number"
}
foreach name {SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES RCX_RULES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}

# classes that must be reached, and the latest arrival at every class against the limit
set expected {
  scan_enable {group_gate ring scan_flop_se}
  rst_n {group_gate flop_reset ring}
}
set lines {}
set misses 0
set script [file normalize [info script]]
if {$report != {}} {
  set stem [file rootname [file normalize $report]]
} else {
  set stem [file join [file dirname $odb] test_control]
}
foreach corner {slow typ fast} {
  set out ${stem}_$corner.txt
  file delete $out
  set ::env(TEST_CONTROL_CORNER) $corner
  set ::env(TEST_CONTROL_ODB) $odb
  set ::env(TEST_CONTROL_OUT) $out
  set failed [catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $script 2>@1} log]
  file delete [file rootname $out].spef
  if {$failed} {
    puts $log
    fail "the session at $corner failed"
  }
  if {![file exists $out]} {
    fail "the session at $corner wrote no figures"
  }
  set file [open $out]
  set figures [split [string trim [read $file]] "\n"]
  close $file
  array unset seen
  foreach line $figures {
    if {![regexp {^(scan_enable|rst_n) (\S+) (\S+) pins (\d+) earliest (\S+) latest (\S+) at (\S+)$} $line -> port - class pins early late -]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      fail "unparsed line: $line"
    }
    lappend seen($port) $class
    if {$class == "group_gate" && $pins != 24} {
      fail "$port reaches $pins pins of the twelve group gates at $corner, not 24"
    }
    set verdict ok
    if {$late >= $latest_limit} {
      set verdict MISS
      incr misses
    }
    lappend lines "$verdict $line"
  }
  dict for {port classes} $expected {
    foreach class $classes {
      if {![info exists seen($port)] || [lsearch $seen($port) $class] < 0} {
        fail "$port reaches no $class pin at $corner"
      }
    }
  }
}
set text "limit: latest arrival under $latest_limit ns after the pin\n[join $lines \n]"
puts $text
if {$report != {}} {
  set file [open $report w]
  puts $file $text
  close $file
}
if {$misses > 0} {
  puts "test_control: $misses misses"
  exit 1
}
exit 0
