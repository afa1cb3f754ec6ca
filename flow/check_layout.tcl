# legal placement. check_placement passes overlapping macros, so the macros are checked here
check_placement -verbose
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] not placed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] > [$inst getId] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal] > 0} {
  utl::error FLW 63 "illegal macros: [join $illegal {; }]"
}

# supply pins and grids
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0 && [$iterm getNet] == "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  utl::error FLW 61 "[llength $floating] supply pins on no net: [join [lrange $floating 0 4] {, }]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 62 "check_power_grid fails on $net"
  }
}
