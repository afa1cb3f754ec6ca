read_db $::env(STAGE_INPUT)

# outlines for the picture
set block [ord::get_db_block]
set boxes [open $::env(STAGE_OUTPUT) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad]} {
    set kind [expr {[string match *Filler* [$master getName]] ? "filler" : "pad"}]
  } elseif {[string match sg13g2_sdfrbp* [$master getName]]} {
    set kind flop
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    set kind other
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
