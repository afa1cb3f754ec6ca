# hold at output pads: repair_timing does not buffer between a pad and its port, so a delay cell
# goes ahead of the pad's core-side pin on the worst path to each failing port, a few rounds,
# and only while the port keeps its setup slack
proc pad_hold_delays {margin rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set fixed 0
    foreach port [get_ports -filter "direction != input"] {
      set slack [get_property $port slack_min]
      if {$slack >= $margin || [get_property $port slack_max] < 0.5} {
        continue
      }
      set path [lindex [find_timing_paths -to $port -path_delay min] 0]
      if {$path == ""} {
        continue
      }
      set target {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string match sg13g2_IOPad* [get_property [$pin instance] ref_name]] && [get_property $pin direction] == "input"} {
          set target [get_full_name $pin]
        }
      }
      if {$target == {}} {
        continue
      }
      incr added
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $target] \
        -buffer_name pad_hold_$added -net_name pad_hold_${added}_net
      puts "pad hold: [get_full_name $port] [format %.3f $slack] ns, delay cell ahead of $target"
      incr fixed
    }
    if {$fixed == 0} {
      break
    }
  }
  return $added
}
