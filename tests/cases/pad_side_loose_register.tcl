read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# one rising capture register of port b moved onto the port clock
set mux [$block findInst {u_core\/u_flash_phy_b\/u_capture_rise_mux\/u_cell}]
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {[string match *capture_second* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect [[$mux findITerm A1] getNet]
    break
  }
}
write_db $::env(STAGE_OUTPUT)
