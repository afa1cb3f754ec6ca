# group gates at the roots of the three trees, and synchroniser first stages
set group_gate_regex {(core|link|flash)_gate_g([0-3])\\?/u_cell$}
set sync_first_regex {stage1(\\?\[\d+\\?\])?}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 30 "[$inst getName] has no net on $name"
  }
  return $iterm
}

# group, clock edge and tree of a flop, traced back to its group gate
proc clock_group {flop} {
  set iterm [input_pin $flop CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp $::group_gate_regex [$inst getName] -> tree group]} {
      return [list $group $inverted $tree]
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set iterm [input_pin $inst A]
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set iterm [input_pin $inst A]
      }
      sg13g2_*lgcp_* {
        set iterm [input_pin $inst CLK]
      }
      sg13g2_mux2_* {
        # clock muxes take their test-mode input in shift
        set iterm [input_pin $inst A1]
      }
      sg13g2_IOPad* {
        return {}
      }
      default {
        utl::error FLW 31 "clock of [$flop getName] passes $master [$inst getName]"
      }
    }
  }
  return {}
}

proc port_pad {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net == "NULL"} {
    utl::error FLW 36 "no net on port $port"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 35 "no pad on $port"
}

proc pad_core_net {port pin} {
  return [[[port_pad $port] findITerm $pin] getNet]
}
