if {[ord::get_db_block] == "NULL"} {
  read_db $::env(STAGE_INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit 8.0

# repair_timing -hold names every buffer it inserts holdN
set buffers 0
set buffer_area 0.0
set cell_area 0.0
array set per_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || [string match PAD* $type] || $type == "COVER" || [string match *SPACER $type]
      || $type == "CORE_WELLTAP" || [string match *fill* $name] || [string match *decap* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_dly* $name]} {
      utl::error FLW 90 "[$inst getName] is named as a hold buffer but is a $name"
    }
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
    incr per_master($name)
  }
}

# no match at all means the naming has changed, not that no buffer was needed
if {$buffers == 0} {
  utl::error FLW 91 "no instance named holdN: the hold buffers cannot be told apart"
}

# counts from the stage logs, if given: the FLW-0094 lines of the stages' hold repair, counted
# from the database before and after it (repair_rules.tcl). RSZ-0032's own figure undercounts and
# is not read. later setup repair can remove hold buffers but not add them
set logged {}
if {[info exists ::env(HOLD_SHARE_LOGS)]} {
  set total 0
  foreach log $::env(HOLD_SHARE_LOGS) {
    set file [open $log]
    set count 0
    foreach {- number} [regexp -all -inline {FLW-0094\] hold buffers added: (\d+)} [read $file]] {
      incr count $number
    }
    close $file
    if {$count > 0} {
      incr total $count
      lappend logged "[file tail $log] $count"
    }
  }
  if {$buffers > $total} {
    utl::error FLW 92 "$buffers instances named holdN, but the logs show only $total hold buffers inserted"
  }
}

set share [expr {100.0 * $buffer_area / $cell_area}]
set verdict [expr {$share < $limit ? "pass" : "MISS"}]
set masters {}
foreach name [lsort [array names per_master]] {
  lappend masters "$name $per_master($name)"
}
set lines [list \
  "hold buffers: $buffers ([join $masters {, }])" \
  [format "hold buffer area: %.1f um2" $buffer_area] \
  [format "cell area: %.1f um2 (no fill, decap, tap, pads or macros)" $cell_area] \
  [format "%s hold share: %.2f%% (limit under %.1f%%)" $verdict $share $limit]]
if {$logged != {}} {
  lappend lines "inserted by repair_timing -hold: [join $logged {, }]"
}
set report [open $::env(STAGE_OUTPUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$verdict == "MISS"} {
  utl::error FLW 93 [format "hold buffers are %.2f%% of the cell area, limit under %.1f%%" $share $limit]
}
