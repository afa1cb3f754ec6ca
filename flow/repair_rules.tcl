# cells kept out of repair
# scan flops must stay sg13g2_sdfrbp_1 for the chain checks and the scan tests. sg13g2_buf_1 is
# left out because a one-drive buffer on a long net caused most slew misses at sign-off
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_buf_1}]

# design rule repair keeps a fifth of the Liberty slew and capacitance limits in hand and cuts
# wires at 400 um. with the fitted slow-corner wire (1.2 ohm and 0.263 fF a um) and sg13g2_buf_8
# (about 0.61 kohm of drive and 0.13 ns of its own delay), a buffered wire is fastest in pieces
# of 400 to 600 um (about 0.55 ns a mm) and takes about 0.75 ns a mm at 1,500 um, where its
# 1.3 ns far-end slew also slows the next cell. run r13 cut wires at 1,500 um and read worse than
# r12's 400 um at every estimated stage (-0.28 against -0.02 ns after placement repair, -0.32
# against -0.00 ns after the tree, -7.69 against -1.10 ns at global route). slew and capacitance
# still cut shorter where the driver needs it
set ::repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 400}

# hold repair with its buffers counted from the database. repair_timing -hold names each buffer it
# inserts holdN, but its own RSZ-0032 figure restarts from zero whenever it backs out a buffer that
# cost setup (OpenROAD 26Q2, RepairHold::repairEndHold), so that line undercounts: on r28 the tree
# stage logged 777 and added 1,544. the hold share check sums these FLW-0094 lines instead
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
proc repair_hold_counted {args} {
  set before [hold_buffer_count]
  repair_timing -hold {*}$args
  utl::info FLW 94 "hold buffers added: [expr {[hold_buffer_count] - $before}]"
}

# chains of setup repair's rebuffer cells. repair_timing -setup can string buffers one behind the
# other on a side path and then fail on it: r29's tree stage put 21 sg13g2_buf_2 in series behind
# one nor2b_1 on the path from link_crossing_stop to the burst engine's slot table (2.8 ns,
# -0.963 ns at slow after the tree, where r28 read -0.325 ns). a buffer in such a chain drives
# only the next one, so it adds delay and isolates nothing. chains of min_length or more are
# removed whole, by name. remove_buffers without a name strips every buffer, the clock tree's
# too, so it is only called with names
proc rebuffer_chains {min_length} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load getInst] != $inst} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set has_previous [[lindex $loads 0] getName] 1
      }
    }
  }
  set chains {}
  foreach start [dict keys $next] {
    if {[dict exists $has_previous $start]} {
      continue
    }
    set chain [list $start]
    set name $start
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}
proc remove_rebuffer_chains {min_length} {
  set names {}
  set lengths {}
  foreach chain [rebuffer_chains $min_length] {
    lappend names {*}$chain
    lappend lengths [llength $chain]
  }
  if {$names == {}} {
    utl::info FLW 95 "no chain of $min_length or more rebuffer cells"
    return 0
  }
  remove_buffers {*}$names
  utl::info FLW 96 "removed [llength $lengths] chains of rebuffer cells, [llength $names] cells (lengths [lsort -integer -decreasing $lengths])"
  return [llength $names]
}

# setup repair, then the removal of its rebuffer chains of 4 or more cells and a repair of what
# that leaves without new buffers. parasitics names the estimate of the stage (placement or
# global_routing). on r29's tree stage output: -0.963 ns, then -0.363 ns with chains of 35, 21 and
# 4 cells removed, then 0.000 ns after repair_design and repair_timing -skip_buffering. a repair
# with buffering after the removal strung chains of 34 and 21 cells again (-1.023 ns in the stage)
proc repair_setup_unchained {parasitics args} {
  repair_timing -setup {*}$args
  if {[remove_rebuffer_chains 4] > 0} {
    estimate_parasitics -$parasitics
    repair_design {*}$::repair_design_args
    repair_timing -setup -skip_buffering {*}$args
  }
}
