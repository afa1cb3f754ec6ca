read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# a delay cell ahead of every SRAM clock pin moves the SRAM pins late together, so that each
# class keeps its own spread while the group they share does not
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    set name clock_late_sram_[incr count]
    set cell [odb::dbInst_create $block $delay $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $iterm disconnect
    $iterm connect $out
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
}
if {$count == 0} {
  utl::error FLW 151 "no SRAM clock pin"
}
puts "delayed $count SRAM clock pins"
write_db $::env(STAGE_OUTPUT)
