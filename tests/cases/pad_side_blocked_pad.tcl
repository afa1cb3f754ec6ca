read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# no cell may sit within 150 um of the core edge around fa_dq[5], so the capture registers of
# that pad and its neighbours cannot reach their pads
foreach iterm [[$block findNet {fa_dq[5]}] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set box [[$iterm getInst] getBBox]
  }
}
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set reach [expr {150 * $dbu}]
odb::dbBlockage_create $block [expr {[$core xMax] - $reach}] [expr {$y - $reach}] [$core xMax] [expr {$y + $reach}]
write_db $::env(STAGE_OUTPUT)
