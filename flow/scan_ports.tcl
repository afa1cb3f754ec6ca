# chain outputs. a scan_out net that the RTL holds with a tie cell hands its loads to the chain's
# last flop. where synthesis has folded a constant scan_out into the pad's output logic, a scan
# multiplexer selected by test_mode is placed ahead of the pad
set scan_out_net_patterns {
  "u_core/{port}_scan_out\[{index}\]"
  "u_core/u_flash_phy_{unit}/scan_out\[{index}\]"
}

proc scan_out_net {port bit} {
  set block [ord::get_db_block]
  set index [expr {$bit - 4}]
  foreach pattern $::scan_out_net_patterns {
    set name [string map [list {{port}} [string range $port 0 1] {{unit}} [string index $port 1] {{index}} $index] $pattern]
    foreach candidate [list $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
      set net [$block findNet $candidate]
      if {$net != "NULL"} {
        return $net
      }
    }
  }
  return NULL
}

proc scan_out_loads {port bit} {
  set net [scan_out_net $port $bit]
  if {$net == "NULL"} {
    return [list [scan_out_mux $port $bit]]
  }
  set loads {}
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        utl::error FLW 41 "[$net getName] is driven by [$driver getName], not a placeholder tie"
      }
      lappend ties $driver
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    utl::error FLW 42 "[$net getName] reaches no pad"
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  puts "chain end $port\[$bit\]: loads of [$net getName]"
  return $loads
}

proc scan_out_mux {port bit} {
  set block [ord::get_db_block]
  set pad [port_pad "$port\[$bit\]"]
  set c2p [$pad findITerm c2p]
  set function_net [$c2p getNet]
  set test_mode [pad_core_net test_mode p2c]
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] "scan_out_mux_${port}_$bit"]
  set pad_net [odb::dbNet_create $block "scan_out_${port}_$bit"]
  $c2p disconnect
  $c2p connect $pad_net
  [$mux findITerm X] connect $pad_net
  [$mux findITerm A0] connect $function_net
  [$mux findITerm S] connect $test_mode

  # beside the pad, for legalization to find its row
  set core [$block getCoreArea]
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts "chain end $port\[$bit\]: scan multiplexer [$mux getName] ahead of [$pad getName]"
  return [$mux findITerm A1]
}
