proc fail {message} {
  puts stderr "ir_drop: $message"
  exit 1
}

# cells the drop is judged on, without the pads, which carry their own current
proc core_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {![string match PAD* $type] && $type != "COVER"}]
}

# power of one load, inside openroad, at the typical corner
if {[info commands read_db] != "" && $::env(IR_STEP) == "power"} {
  set load $::env(IR_LOAD)
  set_thread_count $::env(NUM_CORES)
  read_liberty $::env(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach lib $::env(ADDITIONAL_TYP_LIBS) {
    read_liberty $lib
  }
  read_db $::env(IR_ODB)
  read_sdc [expr {$load == "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
  source $::env(PLATFORM_VIEWS)/setRC.tcl
  estimate_parasitics -placement

  # OpenSTA crashes on the function of a bidirectional pad's pins (findActivity on a null pin), so
  # they are given the scan data's rate of 1e7 transitions a second in both loads
  set pads [get_cells -filter "ref_name =~ sg13g2_IOPadInOut*" *]
  set_power_activity -pins [get_pins -of_objects $pads -filter "name == pad || name == p2c"] -density 0.01 -duty 0.5

  # every scan flop toggles on half the edges of its group clock
  if {$load == "shift"} {
    # generated clocks have no period until their waveforms are found
    report_clock_properties > $::env(IR_OUT).clocks
    set periods {}
    foreach clock [get_clocks shift_g*] {
      lappend periods [format %.3f [get_property $clock period]]
    }
    if {[llength $periods] != 12 || [llength [lsort -unique $periods]] != 1} {
      fail "expected twelve group clocks of one period, found [llength $periods]: [lsort -unique $periods]"
    }
    set flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
    if {[llength $flops] == 0} {
      fail "no scan flops"
    }
    set density [expr {0.5 / [lindex $periods 0]}]
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -density $density -duty 0.5
  }

  set scene [sta::cmd_scene]
  set out [open $::env(IR_OUT) w]
  set total 0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[core_cell $inst]} {
      set power [lindex [sta::instance_power $cell $scene] end]
      set total [expr {$total + $power}]
      puts $out "[$inst getName]\t$power"
    }
  }
  close $out
  puts [format "power %s %.4f mW" $load [expr {$total * 1e3}]]
  exit 0
}

# drop of one load on one supply net, inside openroad. without Liberty the grid carries only the
# table's current
if {[info commands read_db] != "" && $::env(IR_STEP) == "grid"} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(IR_ODB)
  set block [ord::get_db_block]

  # every layer and cut is reset to the kit's technology LEF, as at sign-off, because the flow's
  # databases hold setRC.tcl's signal wire resistance folded into a sheet resistance at minimum
  # width (Metal1 1.37 ohm a square, ten times the kit's)
  set file [open $::env(IR_TECH_LEF)]
  set layer {}
  set kit [dict create]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+([^\s;]+)$} $line -> name]} {
      set layer $name
    } elseif {$layer != {} && [regexp "^END\\s+$layer\\M" $line]} {
      set layer {}
    } elseif {$layer != {} && [regexp {^RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - value]} {
      dict set kit $layer $value
    }
  }
  close $file
  set tech [ord::get_db_tech]
  set used {}
  foreach layer [$tech getLayers] {
    if {[lsearch {ROUTING CUT} [$layer getType]] < 0} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $kit $name]} {
      fail "no resistance for $name in $::env(IR_TECH_LEF)"
    }
    $layer setResistance [dict get $kit $name]
    lappend used "$name [dict get $kit $name]"
  }
  puts "layer resistance: [join $used {, }]"

  set net [$block findNet $::env(IR_NET)]
  if {$net == "NULL" || ![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    fail "no supply net $::env(IR_NET)"
  }
  set_pdnsim_net_voltage -net $::env(IR_POWER_NET) -voltage $::env(IR_VOLTAGE)

  # the table may name instances without the database's escapes
  set file [open $::env(IR_TABLE)]
  set count 0
  set total 0.0
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+)\t(\S+)$} $line -> name power] || ![string is double -strict $power]} {
      fail "unparsed line in $::env(IR_TABLE): $line"
    }
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    }
    if {$inst == "NULL"} {
      fail "no instance $name in the database"
    }
    set power [expr {$power * $::env(IR_SCALE)}]
    if {$power > 0 && [core_cell $inst]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      set total [expr {$total + $power}]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    fail "no power in $::env(IR_TABLE)"
  }

  # analyze_power_grid feeds the net at its pins, so each must sit on the bond pad of one of the
  # net's supply pads
  set pads {}
  foreach inst [$block getInsts] {
    if {[string equal -nocase [[$inst getMaster] getName] sg13g2_IOPad$::env(IR_NET)]} {
      lappend pads $inst
    }
  }
  set feeds 0
  set reach [expr {100 * [$block getDefUnits]}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] == "NONE"} {
        continue
      }
      set box [$bpin getBBox]
      set on_pad 0
      foreach pad $pads {
        set pad_box [$pad getBBox]
        if {[$box xMin] < [$pad_box xMax] + $reach && [$pad_box xMin] < [$box xMax] + $reach
            && [$box yMin] < [$pad_box yMax] + $reach && [$pad_box yMin] < [$box yMax] + $reach} {
          set on_pad 1
        }
      }
      if {!$on_pad} {
        fail "a pin of $::env(IR_NET) at [$box xMin] [$box yMin] is on no sg13g2_IOPad$::env(IR_NET)"
      }
      incr feeds
    }
  }
  puts "feeds $::env(IR_NET) $feeds pads [llength $pads]"
  analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
  puts [format "table %.6e" $total]
  exit 0
}

# driver in tclsh, with one openroad session for each load's power and for each load and net's drop
set odb {}
set report {}
set limit 2.0
set factor 1.25
set signoff {}
set func_estimate 0
for {set i 0} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    --odb {
      set odb [file normalize [lindex $argv [incr i]]]
    }
    --report {
      set report [lindex $argv [incr i]]
    }
    --limit {
      set limit [lindex $argv [incr i]]
    }
    --signoff {
      set signoff [lindex $argv [incr i]]
    }
    --func-estimate {
      set func_estimate 1
    }
    default {
      fail "usage: tclsh ir_drop.tcl --odb DB \[--report FILE\] \[--limit PCT\] \[--signoff FOLDER\] \[--func-estimate\]"
    }
  }
}
if {$odb == {} || ![file exists $odb]} {
  fail "no database '$odb'"
}
if {![string is double -strict $limit]} {
  fail "the limit must be a number"
}
if {$signoff == {} && !$func_estimate} {
  fail "the functional load needs a sign-off folder (--signoff) or --func-estimate"
}
set table [file join $signoff power instances.tsv]
set summary [file join $signoff report.json]
if {!$func_estimate && ![file exists $table]} {
  fail "no $table: the sign-off run has not given the workload's power"
}
foreach name {ADDITIONAL_TYP_LIBS SDC_FUNC SDC_SHIFT PLATFORM_VIEWS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 2
}
set script [file normalize [info script]]
set folder [file join [file dirname $odb] ir_drop]
if {$report != {}} {
  set folder [file rootname [file normalize $report]]
}
file mkdir $folder
set ::env(IR_ODB) $odb

# the typical corner's supply, as sign-off takes it
set ::env(IR_VOLTAGE) 1.2

if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set ::env(IR_TECH_LEF) [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
if {![file readable $::env(IR_TECH_LEF)]} {
  fail "no technology LEF $::env(IR_TECH_LEF)"
}

proc session {step log} {
  set ::env(IR_STEP) $step
  file delete $::env(IR_OUT)
  if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $::script >& $log}]} {
    puts [exec tail -20 $log]
    fail "the $step session failed, see $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  return $text
}

proc figure {file name} {
  set handle [open $file]
  set found [regexp "\"$name\":\\s*(\[-0-9.eE+\]+)" [read $handle] -> value]
  close $handle
  return [expr {$found ? $value : {}}]
}

set ::env(IR_LOAD) shift
set ::env(IR_OUT) $folder/shift_power.tsv
session power $folder/shift_power.log
set tables(shift) $folder/shift_power.tsv
set scales(shift) 1.0
set labels(shift) {}
set notes(shift) "every scan flop toggling on half the edges of its 20 MHz group clock, vectorless elsewhere, wire loads estimated from placement"

# functional load from the sign-off workload run, else an estimate
if {$signoff != {} && [file exists $table]} {
  set signoff_mw [figure $summary power_mw]
  if {$signoff_mw == {}} {
    fail "no power_mw in $summary"
  }

  # the columns are found by name, and the unit is proved by the table adding up to power_mw
  set file [open $table]
  set rows [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $rows 0] \t]
  set name_column [lsearch -regexp -nocase $header {inst|name}]
  set power_column [lsearch -regexp -nocase $header {total}]
  if {$name_column < 0 || $power_column < 0} {
    fail "unparsed header in $table: [lindex $rows 0]"
  }
  set unit 1.0
  foreach {pattern value} {mw 1e-3 uw 1e-6 nw 1e-9} {
    if {[string match -nocase *$pattern* [lindex $header $power_column]]} {
      set unit $value
    }
  }
  set out [open $folder/func_power.tsv w]
  set total 0.0
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power]} {
      close $out
      fail "unparsed line in $table: $row"
    }
    set total [expr {$total + $power * $unit}]
    puts $out "[lindex $fields $name_column]\t[expr {$power * $unit}]"
  }
  close $out
  if {abs($total * 1e3 - $signoff_mw) > 0.01 * $signoff_mw} {
    fail [format "%s adds up to %.3f mW in the unit read from its header, sign-off's power_mw is %.3f" \
      $table [expr {$total * 1e3}] $signoff_mw]
  }
  set tables(func) $folder/func_power.tsv
  set scales(func) 1.0
  set labels(func) {}
  set notes(func) "the workload run of sign-off on the final netlist ($table), pads left out"
} else {
  set ::env(IR_LOAD) func
  set ::env(IR_OUT) $folder/func_power.tsv
  set text [session power $folder/func_power.log]
  if {![regexp {power func (\S+) mW} $text -> vectorless_mw]} {
    fail "no power in $folder/func_power.log"
  }
  set tables(func) $folder/func_power.tsv
  set labels(func) estimate

  # with sign-off's power figures but no table, the vectorless activity is scaled to their core part
  set signoff_mw {}
  if {$signoff != {} && [file exists $summary]} {
    set signoff_mw [figure $summary power_mw]
    set pad_mw [figure $summary pad_power_mw]
  }
  if {$signoff_mw != {} && $pad_mw != {}} {
    set scales(func) [expr {($signoff_mw - $pad_mw) / $vectorless_mw}]
    set notes(func) [format "ESTIMATE: vectorless activity scaled by %.3f to sign-off's power_mw less pad_power_mw" $scales(func)]
  } else {
    set scales(func) 1.0
    set notes(func) "ESTIMATE: vectorless activity on the functional constraints, not the bench's workload, wire loads estimated from placement"
  }
}

# every line is checked, though the heavier load of a rail is the one that decides
set nets {VDD VSS}
set ::env(IR_POWER_NET) VDD
set lines {}
set misses 0
foreach net $nets {
  set heaviest {}
  foreach load {shift func} {
    set ::env(IR_NET) $net
    set ::env(IR_TABLE) $tables($load)
    set ::env(IR_SCALE) $scales($load)
    set ::env(IR_OUT) $folder/${load}_$net.csv
    set log $folder/${load}_$net.log
    set text [session grid $log]
    if {![regexp {Total power\s*:\s*(\S+) W} $text -> grid_power]
        || ![regexp {Worstcase IR drop:\s*(\S+) V} $text -> drop]
        || ![regexp {feeds \S+ (\d+) pads (\d+)} $text -> feeds pads]
        || ![regexp {table (\S+)} $text -> power]} {
      fail "no IR report in $log"
    }
    if {$feeds == 0} {
      fail "$net has no pin to feed it"
    }

    # all of the table's power must land on the grid, or cells are missing from it
    if {abs($grid_power - $power) > 0.01 * $power} {
      fail [format "%s on %s: the grid carries %.3f mW of the table's %.3f mW" \
        $load $net [expr {$grid_power * 1e3}] [expr {$power * 1e3}]]
    }

    # worst cell pin
    set file [open $::env(IR_OUT)]
    gets $file
    set worst_voltage {}
    while {[gets $file line] >= 0} {
      if {![regexp {^(.*),[^,]*,[^,]*,([^,]*),([^,]*),([^,]*)$} $line -> inst x y voltage]} {
        close $file
        fail "unparsed line in $::env(IR_OUT): $line"
      }
      set drop_here [expr {$net == "VSS" ? $voltage : $::env(IR_VOLTAGE) - $voltage}]
      if {$worst_voltage == {} || $drop_here > $worst_voltage} {
        set worst_voltage $drop_here
        set worst_place [format "%s at %.0f %.0f um" $inst $x $y]
      }
    }
    close $file
    if {$worst_voltage == {}} {
      fail "no cell voltages in $::env(IR_OUT)"
    }

    # a static resistive grid is linear, so the drop at 1.25 times the load is 1.25 times the drop
    set percent [expr {100.0 * $drop / $::env(IR_VOLTAGE)}]
    set verdict ok
    if {$factor * $percent >= $limit} {
      set verdict MISS
      incr misses
    }
    lappend lines [format "%-4s %-5s %-3s %8.2f mW %7.2f mV %6.3f%% %7.2f mV %6.3f%% %d of %d pads %s" \
      $verdict $load $net [expr {$power * 1e3}] [expr {$drop * 1e3}] $percent \
      [expr {$factor * $drop * 1e3}] [expr {$factor * $percent}] $feeds $pads $labels($load)]
    lappend places "$load $net worst cell pin: $worst_place"
    if {$heaviest == {} || $drop > $heaviest_drop} {
      set heaviest $load
      set heaviest_drop $drop
    }
  }
  lappend heavier "$net: $heaviest"
}

set text "limit: under $limit% of $::env(IR_VOLTAGE) V per rail at $factor times the heavier load, typical corner\n"
append text "verdict load net power, drop at 1.0, drop at $factor, feeds\n"
append text [join $lines \n]
append text "\nheavier load: [join $heavier {, }]\n"
append text [join $places \n]
foreach load {shift func} {
  append text "\n$load: $notes($load)"
}
puts $text
if {$report != {}} {
  set file [open $report w]
  puts $file $text
  close $file
}
if {$misses > 0} {
  puts "ir_drop: $misses misses"
  exit 1
}
exit 0
