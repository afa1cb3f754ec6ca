source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the virtual sizing and buffering of timing-driven placement is not kept, to leave the scan
# flops and their tied scan pins for stitching as synthesis wrote them
global_placement -routability_driven -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# a register whose data input is an SRAM read pin gets the SRAM's access time (6.975 ns of the
# 8.696 ns period at slow) before its wire, while its output has a whole cycle to the read
# multiplexer. the placer pulls it toward the multiplexer: on r28 three bank2 registers sat 500 um
# away beside bank7, behind 1.4 ns of buffered wire (-0.338 ns at sign-off). each such register
# farther than 60 um from its pin goes beside the pin, just outside the halo, and is legalized
# with the rest in the repair stage. on r28's placement 108 of 608 single-load read pins were
# farther than 60 um, 27 farther than 300 um
set halo_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]
set gap_dbu [expr {round(5.0 * $dbu)}]
set limit_dbu [expr {round(60.0 * $dbu)}]
set moved 0
set far 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net == "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] != $macro} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    if {[[$load getMTerm] getName] != "D" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$pin getAvgXY] - pin_x pin_y
    lassign [$load getAvgXY] - load_x load_y
    if {abs($pin_x - $load_x) + abs($pin_y - $load_y) <= $limit_dbu} {
      continue
    }
    incr far [expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}]
    set flop_box [$flop getBBox]
    set x [expr {$pin_x - [$flop_box getDX] / 2}]
    if {$pin_y > $middle_y} {
      set y [expr {[$box yMax] + $halo_dbu + $gap_dbu}]
    } else {
      set y [expr {[$box yMin] - $halo_dbu - $gap_dbu - [$flop_box getDY]}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
utl::info FLW 150 "moved $moved registers to their SRAM read pins, [format %.0f [expr {$far / double($dbu)}]] um from them in all before"

write_db $::env(STAGE_OUTPUT)
