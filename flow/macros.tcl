source [file dirname [info script]]/load.tcl

proc macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "[llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width 0.48
set row_height 3.78

proc snap {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid) * $grid}]
}

# bank array in the south-east corner
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_width [um [[[macro $bank_master *bank0*] getMaster] getWidth]]
set bank_height [um [[[macro $bank_master *bank0*] getMaster] getHeight]]
set halo $::env(MACRO_HALO)
set edge_band 50.0
# the east band is wider than the south one. at 50 um (40 um of rows beside the halo) it held
# flash A's port logic, its clock branches and the wires along the east edge of the array, and
# each routed run since r22 took one of its nets far around: the g0 falling branch 3,063 um
# across the east mouth of channel A (r22), east band nets around bank3 (r23), and on r28 a clock
# net of the g0 flash tree routed 2,876 um in a ring round bank2 and bank3 for loads 374 um apart
# (0.597 pF, 0.855 ns of flash_clk port skew). 100 um takes the west strip from 378 to 328 um
set east_band 100.0
set channel 140.0
set back_gap [expr {2 * $halo}]

set column_x(1) [snap [expr {$core_x1 - $east_band - $bank_width}] $site_width $core_x0]
# the gap between the bank columns is kept for routing, as no vertical layer crosses a bank.
# with 20 um there, nets from the channels to the logic north of the array went round its ends,
# one of them 5.6 mm (r14). 100 um leaves about 200 tracks on Metal2 and Metal4 there
set column_gap 100.0
set column_x(0) [snap [expr {$column_x(1) - $column_gap - $bank_width}] $site_width $core_x0]

# each pair faces its channel, the lower bank mirrored (pins up) and the upper one as drawn (pins down)
set pair_y(B) [snap [expr {$core_y0 + $edge_band}] $row_height $core_y0]
set pair_y(A) [snap [expr {$pair_y(B) + 2 * $bank_height + $channel + $back_gap}] $row_height $core_y0]
set banks {
  bank4 0 B lower  bank5 0 B upper  bank6 1 B lower  bank7 1 B upper
  bank0 0 A lower  bank1 0 A upper  bank2 1 A lower  bank3 1 A upper
}
foreach {name column pair level} $banks {
  set inst [macro $bank_master *${name}*]
  if {$level == "lower"} {
    set y $pair_y($pair)
    set orient MX
  } else {
    set y [expr {$pair_y($pair) + $bank_height + $channel}]
    set orient R0
  }
  place_macro -exact -macro_name [$inst getName] -location [list $column_x($column) $y] -orientation $orient
}
set array_x0 $column_x(0)
set array_y1 [expr {$pair_y(A) + 2 * $bank_height + $channel}]

# task contexts in the north-east corner, pins down to the task logic
set task_ctx [macro RM_IHPSG13_1P_64x64_c2_bm_bist *task_ctx*]
set task_width [um [[$task_ctx getMaster] getWidth]]
set task_height [um [[$task_ctx getMaster] getHeight]]
place_macro -exact -macro_name [$task_ctx getName] -orientation R0 -location [list \
  [snap [expr {$core_x1 - $task_width}] $site_width $core_x0] \
  [snap [expr {$core_y1 - $task_height}] $row_height $core_y0]]

# replay buffer in the north-west, pins up to the transmit logic under the north pads
set replay [macro $bank_master *replay*]
set link_tx_band 200.0
place_macro -exact -macro_name [$replay getName] -orientation MX -location [list \
  [snap [expr {$core_x0 + $edge_band}] $site_width $core_x0] \
  [snap [expr {$core_y1 - $link_tx_band - $bank_height}] $row_height $core_y0]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# no rows under a macro or its halo. the gaps between back-to-back banks lose all rows
cut_rows -halo_width_x $halo -halo_width_y $halo

proc placement_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  return $blockage
}

# halo gap between back-to-back banks, so no clock branch starts there
placement_blockage [expr {$column_x(0) - $halo}] [expr {$pair_y(B) + 2 * $bank_height + $channel}] \
  [expr {$column_x(1) + $bank_width + $halo}] $pair_y(A)

# the passage between the columns keeps its rows under soft blockages. global placement leaves it
# to the wires, and buffers that a repair puts on a wire through it are legalized in place. with
# no rows there, legalization moved such buffers up to 259 um into the channels (r15)
foreach pair {A B} {
  foreach y [list $pair_y($pair) [expr {$pair_y($pair) + $bank_height + $channel}]] {
    [placement_blockage [expr {$column_x(0) + $bank_width}] $y $column_x(1) [expr {$y + $bank_height}]] setSoft
  }
}

# no rows under the hard blockage
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbRow_destroy $row
    }
  }
}

# utilization of the core left by SRAMs and halos
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([um [$box xMax]] + $halo, $core_x1) - max([um [$box xMin]] - $halo, $core_x0)}]
    set height [expr {min([um [$box yMax]] + $halo, $core_y1) - max([um [$box yMin]] - $halo, $core_y0)}]
    set free_area [expr {$free_area - $width * $height}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set report [open $::env(REPORTS_DIR)/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "[$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
puts $report "free_area_um2 [format %.0f $free_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
close $report

write_db $::env(STAGE_OUTPUT)
