source [file dirname [info script]]/load.tcl

# the die is the larger of the pad-limited die and the die that gives 53% of the core left by
# SRAMs and halos. cells are counted with the scan flops in, one tie cell a load and no synthesis
# buffers
set ring_depth [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pad_depth 180.0
set pad_width 80.0
set core_margin [expr {$ring_depth + $pad_depth + 30.0}]
set halo $::env(MACRO_HALO)
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } elseif {![$master isCore] || [string match sg13g2_buf_* [$master getName]]} {
    continue
  } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
    set cell_area [expr {$cell_area + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set loads 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set cell_area [expr {$cell_area + $loads * $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set rule_die [expr {10 * ceil((sqrt($cell_area / 0.53 + $macro_area) + 2 * $core_margin) / 10)}]

# the south edge holds 24 pads, and its supply pads need a filler on each side
set pad_limited_die 2600.0
if {$::env(DIE_SIZE) == "rule"} {
  set die [expr {max($pad_limited_die, $rule_die)}]
} else {
  set die $::env(DIE_SIZE)
}
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report "die_um $die"
puts $report "core_um [format %.1f [expr {$die - 2 * $core_margin}]]"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_halo_area_um2 [format %.0f $macro_area]"
puts $report "die_for_53pct_um [format %.0f $rule_die]"
puts $report "die_pad_limited_um [format %.0f $pad_limited_die]"
close $report

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$die - $core_margin}] [expr {$die - $core_margin}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# one tie cell a load, repaired before remove_buffers because a tie can drive buffers that drive
# several loads
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# pad cell on a top port's net
proc port_pad {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net == "NULL"} {
    utl::error FLW 1 "no net for port $port"
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 2 "no pad cell on port $port"
}

proc supply_pad {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${name}(\\\\?/|\$)" [$inst getName]]} {
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
    }
  }
  utl::error FLW 3 "no supply pad $name"
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# pad order, west to east on south and north, south to north on east and west
set side_order(IO_WEST) [concat \
  [bus rx_data 0 7] pad_vdd_west rx_clk pad_vss_west [bus rx_data 8 15] rx_ctl]
set side_order(IO_NORTH) [concat \
  core_clk pad_vdd_north pad_vss_north [bus tx_data 0 7] pad_iovdd_north tx_clk \
  pad_iovss_north [bus tx_data 8 15] tx_ctl]
set side_order(IO_EAST) [concat \
  pad_vdd_east0 pad_vss_east0 fa_ce_n fa_cle fa_ale fa_we_n fa_re_n fa_wp_n fa_rb_n pad_iovdd_east \
  [bus fa_dq 0 3] fa_dqs [bus fa_dq 4 7] pad_iovss_east pad_vdd_east1 pad_vss_east1]
set side_order(IO_SOUTH) [concat \
  flash_clk rst_n test_mode scan_enable pad_vdd_south pad_vss_south \
  fb_ce_n fb_cle fb_ale fb_we_n fb_re_n fb_wp_n fb_rb_n pad_iovdd_south \
  [bus fb_dq 0 3] fb_dqs [bus fb_dq 4 7] pad_iovss_south]

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_depth

# every gap beside a supply pad gets a filler first, because some supply pads break the kit's
# rules where they abut another pad. the rest of the slack is spread evenly
set row_start [expr {$ring_depth + $pad_depth}]
set row_length [expr {$die - 2 * $row_start}]
set supply_gap 5.0
set pad_report [open $::env(REPORTS_DIR)/pads.txt w]
set pad_insts {}
foreach side {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  set names $side_order($side)
  set count [llength $names]
  set slack [expr {$row_length - $count * $pad_width}]
  if {$slack < 0} {
    utl::error FLW 4 "$side needs [expr {-$slack}] um more than the die gives"
  }
  set supply {}
  foreach name $names {
    lappend supply [string match pad_* $name]
  }
  set gaps {}
  set supply_gaps 0
  for {set i 0} {$i <= $count} {incr i} {
    set beside [expr {($i > 0 && [lindex $supply [expr {$i - 1}]]) || ($i < $count && [lindex $supply $i])}]
    lappend gaps $beside
    incr supply_gaps $beside
  }
  set first_share [expr {min($supply_gap, floor($slack / max($supply_gaps, 1)))}]
  set rest [expr {$slack - $first_share * $supply_gaps}]
  set even_share [expr {floor($rest / ($count + 1))}]
  set location [expr {$row_start + floor(($rest - $even_share * ($count + 1)) / 2)}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    set location [expr {$location + $even_share + [lindex $gaps $i] * $first_share}]
    if {[lindex $supply $i]} {
      set inst [supply_pad $name]
    } else {
      set inst [port_pad $name]
    }
    place_pad -row $side -location $location $inst
    lappend pad_insts [$block findInst $inst]
    puts $pad_report "$side $i $name $inst $location"
    set location [expr {$location + $pad_width}]
  }
}
close $pad_report

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side {*}$io_fillers
}
connect_by_abutment

# the instances are passed directly, because place_bondpad matches names as patterns and the
# escaped pad names defeat that
pad::place_bondpads [[ord::get_db] findMaster bondpad_70x70] $pad_insts R0 \
  [ord::microns_to_dbu 5.0] [ord::microns_to_dbu [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# top ports on their pads
place_io_terminals -allow_non_top_layer */pad

global_connect

write_db $::env(STAGE_OUTPUT)
