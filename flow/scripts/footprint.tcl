# Shared by slew_repair.tcl and clock_offset.tcl: two masters with the same
# footprint can be swapped on a routed database without moving a wire.
# A master's outline, pins and blockages on the routing and cut layers
proc footprint {master} {
  set parts [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend parts [list [$mterm getName] [lsort $shapes]]
  }
  set obs {}
  foreach box [$master getObstructions] {
    # The Vt implant is drawn as an obstruction on its own layer
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend obs [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend parts [lsort $obs]
  return [concat [lrange $parts 0 1] [lsort -index 0 [lrange $parts 2 end-1]] [list [lindex $parts end]]]
}

