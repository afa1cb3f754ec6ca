set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)

set mode $::env(MODE)
set sdc_variable SDC_[string toupper $mode]
if {![info exists ::env($sdc_variable)] || ![file readable $::env($sdc_variable)]} {
  utl::error FLW 180 "$mode: no SDC to read in $sdc_variable"
}
set sdc $::env($sdc_variable)
set sdc_name [string map [list [pwd]/ {}] $sdc]

# sdc commands by kind
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions [concat $path_exceptions set_disable_timing set_case_analysis]
set constraints {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_input_delay set_output_delay set_input_transition set_driving_cell set_load
  set_timing_derate set_max_fanout set_max_transition set_max_capacitance}
set tcl_commands {set unset foreach lmap while for if dict lappend lassign incr regexp return continue break}

# the reason of an exception is the comment right above it, or above the loop that holds it. a
# first comment line of five words or fewer in a longer block is the group label and is left out
set file [open $sdc]
set sdc_lines [split [read $file] \n]
close $file
proc reason_above {line} {
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $::sdc_lines $at]]
    if {![string match #* $text]} {
      break
    }
    set block [linsert $block 0 [string trim [string range $text 1 end]]]
  }
  if {[llength $block] > 1 && [llength [lindex $block 0]] <= 5} {
    set block [lrange $block 1 end]
  }
  return [join $block " "]
}

# every command of the SDC and of its loop and branch bodies must be known. procedures that the SDC
# defines are helpers, and their bodies are not read here, but an exception that one calls is
# still caught when it runs
proc command_words {command} {
  set words {}
  set word ""
  set braces 0
  set brackets 0
  set quoted 0
  set escaped 0
  set at 0
  foreach char [split $command ""] {
    if {$escaped} {
      set escaped 0
    } elseif {$char eq "\\"} {
      set escaped 1
    } elseif {$braces > 0} {
      if {$char eq "\{"} { incr braces } elseif {$char eq "\}"} { incr braces -1 }
    } elseif {$brackets > 0} {
      if {$char eq "\["} { incr brackets } elseif {$char eq "\]"} { incr brackets -1 }
    } elseif {$quoted} {
      if {$char eq "\""} { set quoted 0 } elseif {$char eq "\["} { incr brackets }
    } elseif {[string is space $char]} {
      if {$word ne ""} {
        lappend words $word $start
        set word ""
      }
      incr at
      continue
    } elseif {$char eq "\{" && $word eq ""} {
      incr braces
    } elseif {$char eq "\["} {
      incr brackets
    } elseif {$char eq "\"" && $word eq ""} {
      set quoted 1
    }
    if {$word eq ""} {
      set start $at
    }
    append word $char
    incr at
  }
  if {$word ne ""} {
    lappend words $word $start
  }
  return $words
}

set known_lines {}
set sdc_procs {}
proc classify {text first parent_reason} {
  set command ""
  set line $first
  foreach text_line [split $text \n] {
    if {$command eq ""} {
      set start $line
    }
    append command $text_line \n
    incr line
    if {![info complete $command] || [string index $text_line end] eq "\\"} {
      continue
    }
    set body [string trim $command]
    set command ""
    if {$body eq "" || [string match #* $body]} {
      continue
    }
    set words [command_words $body]
    set word [lindex $words 0]
    set reason [reason_above $start]
    if {$reason eq ""} {
      set reason $parent_reason
    }
    if {$word in $::exceptions} {
      dict set ::known_lines $start [list $word $reason [lindex [split $body \n] 0]]
    } elseif {$word in {foreach lmap while for} || ($word eq "dict" && [lindex $words 2] in {for map})} {
      classify_body $body $words end-1 $start $reason
    } elseif {$word eq "if"} {
      set at 2
      while {$at < [llength $words] / 2} {
        if {[lindex $words [expr {2 * $at}]] eq "then"} {
          incr at
        }
        classify_body $body $words [expr {2 * $at}] $start $reason
        switch -- [lindex $words [expr {2 * $at + 2}]] {
          elseif { incr at 3 }
          else { incr at 2 }
          default { break }
        }
      }
    } elseif {$word eq "proc"} {
      lappend ::sdc_procs [lindex $words 2]
    } elseif {$word ni $::constraints && $word ni $::tcl_commands && $word ni $::sdc_procs} {
      utl::error FLW 181 "$::sdc_name:$start: cannot classify '$word'"
    }
  }
}
proc classify_body {command words index start reason} {
  set body [lindex $words $index]
  if {![regexp {^\{(.*)\}$} $body -> inner]} {
    utl::error FLW 181 "$::sdc_name:$start: cannot read the body of '[lindex $words 0]', which is not in braces"
  }
  set offset [lindex $words [expr {$index eq "end-1" ? "end" : $index + 1}]]
  classify $inner [expr {$start + [regexp -all \n [string range $command 0 $offset]]}] $reason
}
classify [join $sdc_lines \n] 1 ""

# exception calls, with the SDC line of each. include_file evaluates each top-level command of the
# SDC on its own and gives the line where it ends, and frame lines count from the line where it starts
set top_starts {}
set command ""
set number 0
foreach text_line $sdc_lines {
  incr number
  if {$command eq ""} {
    set start $number
  }
  append command $text_line \n
  if {[info complete $command] && [string index $text_line end] ne "\\"} {
    dict set top_starts $number $start
    set command ""
  }
}
set calls {}
proc sdc_line {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "eval" && [dict exists $frame proc] && [dict get $frame proc] eq "::sta::include_file"} {
      return [expr {[dict get $::top_starts $::sta::include_line] + [dict get $frame line] - 1}]
    }
  }
  return $::sta::include_line
}

# false paths, multicycle paths and clock groups are held back until every exception is counted,
# so that none hides the paths of another. delay limits go in at once, because they cut no path
# and are what times an unclocked input
set origins {}
foreach command $exceptions {
  set origin [namespace origin ::$command]
  dict set origins $command $origin
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::calls [list %1$s [sdc_line] $args]
    if {"%1$s" ni {set_false_path set_multicycle_path set_clock_groups}} {
      tailcall %2$s {*}$args
    }
  } $command $origin]
}
read_sdc $sdc
foreach command $exceptions {
  rename ::$command {}
  interp alias {} ::$command {} [dict get $origins $command]
}

# sta::sdc_file_line reads the frames of its callers as lists, which a command with {*} is not
proc run {command arguments} {
  uplevel #0 [linsert $arguments 0 $command]
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $object]} {
      return $objects
    }
    lappend names [get_full_name $object]
  }
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 2] { }] and [expr {[llength $names] - 3}] more"
  }
  return [join $names " "]
}

proc endpoints {options sides} {
  set pins {}
  foreach side $sides {
    foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      dict set pins [get_full_name [$end pin]] 1
    }
  }
  return [dict keys $pins]
}

# a path exception matches an endpoint when a path that its own lists select ends there. it acts on
# the endpoint only on its side: setup for -setup and set_max_delay, hold for -hold and set_min_delay
proc path_exception_endpoints {command arguments} {
  set lists {}
  set groups {}
  set side {max min}
  set edge ""
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|through|to)$} { lappend lists $word [lindex $arguments [incr at]] }
      {^-group$} { lappend groups [lindex $arguments [incr at]] }
      {^-(comment|name)$} { incr at }
      {^-setup$} { set side max }
      {^-hold$} { set side min }
      {^-(rise|fall)$} { set edge _[string range $word 1 end] }
      {^-(ignore_clock_latency|reset_path|start|end|asynchronous|logically_exclusive|physically_exclusive|allow_paths)$} {}
      {^-?[0-9.]+$} {}
      default { utl::error FLW 183 "$command: cannot count an exception with '$word'" }
    }
  }
  if {$command eq "set_max_delay"} {
    set side max
  } elseif {$command eq "set_min_delay"} {
    set side min
  }
  set selections [list $lists]
  if {$command eq "set_clock_groups"} {
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set selections {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend selections [list -from $one -to $other]
        }
      }
    }
  }
  set matched {}
  set acted {}
  foreach selection $selections {
    lappend matched {*}[endpoints $selection {max min}]
    lappend acted {*}[endpoints $selection [lmap one $side { string cat $one $edge }]]
  }
  return [list [lsort -unique $matched] [lsort -unique $acted] [expr {$side eq "max" ? "setup" : $side eq "min" ? "hold" : "setup and hold"}]]
}

# a disabled check arc on a cell removes the endpoints at its -to pin, counted with the arc enabled again
proc disabled_endpoints {arguments} {
  set from ""
  set to ""
  set objects {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    switch -- [lindex $arguments $at] {
      -from { set from [lindex $arguments [incr at]] }
      -to { set to [lindex $arguments [incr at]] }
      default { lappend objects {*}[lindex $arguments $at] }
    }
  }
  if {$from eq "" || $to eq ""} {
    utl::error FLW 183 "set_disable_timing [object_names $objects]: cannot count an exception without -from and -to"
  }
  set pins {}
  foreach object $objects {
    switch [sta::object_type $object] {
      LibertyCell { set cells [get_cells -quiet -filter "ref_name == [get_name $object]" *] }
      Instance { set cells $object }
      default { utl::error FLW 183 "set_disable_timing: cannot count an exception on a [sta::object_type $object]" }
    }
    foreach cell $cells {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$to]
    }
  }
  if {[llength $pins] == 0} {
    return {}
  }
  run unset_disable_timing $arguments
  set found [endpoints [list -to $pins] {max min}]
  run set_disable_timing $arguments
  return $found
}

# a constant selects clocks and logic for the mode rather than cutting paths. it is counted by the
# endpoints that it holds at 0 or 1 when it is the only constant set, because constants that hold
# the same pins would otherwise leave them to none
proc constant_endpoints {} {
  set pins {}
  foreach pin [sta::endpoints] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
set cases [lsearch -all -inline -index 0 $calls set_case_analysis]
foreach call $cases {
  unset_case_analysis [lindex $call 2 end]
}
set free {}
foreach pin [constant_endpoints] {
  dict set free $pin 1
}
foreach call $cases {
  lassign $call command line arguments
  run set_case_analysis $arguments
  dict set case_held $line $arguments [constant_endpoints]
  unset_case_analysis [lindex $arguments end]
}
foreach call $cases {
  run set_case_analysis [lindex $call 2]
}
proc case_endpoints {line arguments} {
  return [lmap pin [dict get $::case_held $line $arguments] { if {[dict exists $::free $pin]} continue; set pin }]
}

# counts, each call of each exception and then each SDC line
set line_calls {}
set held_back {}
foreach call $calls {
  lassign $call command line arguments
  switch $command {
    set_disable_timing { set matched [disabled_endpoints $arguments]; set acted $matched; set side "setup and hold" }
    set_case_analysis { set matched [case_endpoints $line $arguments]; set acted $matched; set side "held constant" }
    default { lassign [path_exception_endpoints $command $arguments] matched acted side }
  }
  dict lappend line_calls $line [list $command $arguments $matched $acted $side]
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    lappend held_back $call
  }
}

# the mode as the SDC sets it
foreach call $held_back {
  lassign $call command line arguments
  run $command $arguments
}
set timed {}
foreach pin [endpoints {} max] {
  dict set timed $pin 1
}

# report
set report [open $::env(STAGE_OUTPUT) w]
puts $report "mode $mode: $sdc_name on $::env(STAGE_INPUT)"
puts $report "method: the SDC is read with its false paths, multicycle paths and clock groups held back, and every"
puts $report "  exception is counted in that state at the slow and fast corners. a path exception matches the distinct"
puts $report "  endpoints of the setup and hold paths that find_timing_paths selects with its own -from, -through and"
puts $report "  -to lists, and acts on those of its own side (setup for -setup and set_max_delay, hold for -hold and"
puts $report "  set_min_delay). a disabled check arc acts on the endpoints at its -to pins that have a path with the arc"
puts $report "  enabled again. a constant acts on the endpoints that it holds at 0 or 1 as the only constant set, and"
puts $report "  one that holds none is listed without failing, since it may only select a clock. an endpoint is timed"
puts $report "  when a setup-side path ends there with the whole SDC applied. no delay is read, so no parasitics are"
puts $report "  loaded"
puts $report ""

set unmatched {}
set idle {}
set empty_calls {}
set excepted {path {} disabled {} constant {}}
set call_sum 0
set lines [lsort -integer -unique [concat [dict keys $known_lines] [dict keys $line_calls]]]
foreach line $lines {
  if {[dict exists $known_lines $line]} {
    lassign [dict get $known_lines $line] command reason text
  } else {
    set command [lindex [dict get $line_calls $line] 0 0]
    set reason [reason_above $line]
    set text [string trim [lindex $sdc_lines $line-1]]
  }
  set line_matched {}
  set line_acted {}
  set parts {}
  set side ""
  if {[dict exists $line_calls $line]} {
    foreach part [dict get $line_calls $line] {
      lassign $part command arguments matched acted side
      lappend line_matched {*}$matched
      lappend line_acted {*}$acted
      lappend parts [list [lmap word $arguments { object_names $word }] [llength $matched] [llength $acted]]
      if {$command in $path_exceptions} {
        incr call_sum [llength $matched]
      }
    }
  }
  set line_matched [lsort -unique $line_matched]
  set line_acted [lsort -unique $line_acted]
  set kind path
  if {$command eq "set_disable_timing"} {
    set kind disabled
  } elseif {$command eq "set_case_analysis"} {
    set kind constant
  }
  foreach pin $line_acted {
    dict set excepted $kind $pin 1
  }

  puts $report "$sdc_name:$line $text"
  puts $report "  reason: [expr {$reason eq {} ? {none found above it} : $reason}]"
  if {[llength $parts] == 0} {
    puts $report "  not applied: the SDC did not reach it on this database"
  } elseif {$kind eq "constant"} {
    puts $report "  holds [llength $line_acted] endpoints constant"
  } elseif {$kind eq "disabled"} {
    puts $report "  removes the checks of [llength $line_acted] endpoints"
  } elseif {[llength $line_acted] == 0 && [llength $line_matched] > 0} {
    puts $report "  matches [llength $line_matched] endpoints, acts on none: no $side path matches it"
    lappend idle $line
  } else {
    puts $report "  matches [llength $line_matched] endpoints, acts on [llength $line_acted] ($side)"
  }
  if {[llength $parts] > 1} {
    foreach part $parts {
      lassign $part arguments matched acted
      puts $report "    $command [join $arguments { }]: matches $matched, acts on $acted"
      if {$matched == 0} {
        lappend empty_calls "$line ([join $arguments { }])"
      }
    }
  }
  if {[llength $parts] == 0 || ([llength $line_matched] == 0 && $kind ne "constant")} {
    lappend unmatched $line
  }
}

# totals
set all {}
foreach kind {path disabled constant} {
  set all [dict merge $all [dict get $excepted $kind]]
}
set path_timed 0
foreach pin [dict keys [dict get $excepted path]] {
  if {[dict exists $timed $pin]} {
    incr path_timed
  }
}
puts $report ""
if {[llength $idle] > 0} {
  puts $report "acting on no endpoint on their own side: $sdc_name:[join $idle {, }]"
}
if {[llength $empty_calls] > 0} {
  puts $report "calls that match no endpoint, in lines that do: $sdc_name:[join $empty_calls {, }]"
}
puts $report "totals: exceptions are SDC lines, a line in a loop with all its calls. the matches summed count an endpoint"
puts $report "  once for each path exception call that matches it"
puts $report "${mode}_exceptions [llength $lines]"
puts $report "${mode}_timed_endpoints [dict size $timed]"
puts $report "${mode}_path_exception_endpoints [dict size [dict get $excepted path]]"
puts $report "${mode}_path_exception_timed_endpoints $path_timed"
puts $report "${mode}_disabled_check_endpoints [dict size [dict get $excepted disabled]]"
puts $report "${mode}_constant_endpoints [dict size [dict get $excepted constant]]"
puts $report "${mode}_excepted_endpoints [dict size $all]"
puts $report "${mode}_path_exception_matches_summed $call_sum"
close $report

if {[llength $unmatched] > 0} {
  utl::error FLW 182 "$mode: exceptions that match no endpoint at $sdc_name:[join $unmatched {, }]"
}
