read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank $inst
    break
  }
}

# getBBox returns a live box, so its corner is copied before the turn
set box [$bank getBBox]
set x_min [$box xMin]
set y_min [$box yMin]
set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$bank getOrient]]
$bank setPlacementStatus PLACED
$bank setOrient $flipped
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $x_min - [$box xMin]}] [expr {$y + $y_min - [$box yMin]}]
$bank setPlacementStatus FIRM
puts "Flipped [$bank getName] to $flipped in place"
write_db $::env(FLIPPED_DB)
