# hold at output pads. repair_timing does not buffer between a pad and its port, so a delay cell
# is placed ahead of the pad's core-side pin on the worst path to each failing port. this runs a
# few rounds and only while the paths to the port keep 1 ns of setup, more than a delay cell's
# 0.72 ns at the slow corner. slacks are taken from paths that end at the port, because a flash
# data port is bidirectional and its slack properties include the read paths that start at it,
# which a delay on the output side does not change (on r18 read setup of 0.42 ns kept fb_dq[1]
# from its repair, and its output hold missed by 0.18 ns)
proc pad_hold_delays {margin rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set fixed 0
    foreach port [get_ports -filter "direction != input"] {
      set path [lindex [find_timing_paths -to $port -path_delay min] 0]
      if {$path == "" || [get_property $path slack] >= $margin} {
        continue
      }
      set slack [get_property $path slack]
      set setup_path [lindex [find_timing_paths -to $port -path_delay max] 0]
      if {$setup_path == "" || [get_property $setup_path slack] < 1.0} {
        continue
      }

      # a search frees the paths of the one before it, so the hold path is found again
      set path [lindex [find_timing_paths -to $port -path_delay min] 0]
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
