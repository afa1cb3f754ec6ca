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
