# PIN CONSTRAINTS
# Every slice port sits on the east edge, in the span left free by the east banks.
set core [$block getCoreArea]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_low [$core yMin]
set pin_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [[$inst getHalo] yMin]
  if {[$box xMin] < $core_mid_x} {
    continue
  }
  if {[$box yMax] < $core_mid_y} {
    set pin_low [expr {max($pin_low, [$box yMax] + $halo)}]
  } else {
    set pin_high [expr {min($pin_high, [$box yMin] - $halo)}]
  }
}

set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set_io_pin_constraint -region "right:[expr {double($pin_low) / $dbu}]-[expr {double($pin_high) / $dbu}]" \
  -pin_names $port_names
place_pins -hor_layers M4 -ver_layers M5
