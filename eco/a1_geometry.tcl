# SQUARES OF THE CHANGE
# The squares of a 20 um grid on the die that the boxes of DRC_BOXES (one
# per changed net, from a1_patch.tcl, in um) touch. The router's check
# (a1_drc.tcl) covers exactly these, and the route session copies the held
# wires inside them (a1_route.tcl).
proc change_squares {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {round(20.0 * $dbu)}]
  set file [open $path]
  set boxes [split [string trim [read $file]] \n]
  close $file
  if {[llength $boxes] == 0 || [lindex $boxes 0] eq ""} {
    error "a1_geometry: no boxes in $path"
  }
  set tiles [dict create]
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    for {set x [expr {[$die xMin] + (($x1 - [$die xMin]) / $step) * $step}]} {$x < $x2} {incr x $step} {
      for {set y [expr {[$die yMin] + (($y1 - [$die yMin]) / $step) * $step}]} {$y < $y2} {incr y $step} {
        dict set tiles [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]] 1
      }
    }
  }
  return [dict keys $tiles]
}

# RECTANGLE DIFFERENCE
# The part of rect outside every rectangle of others, as rectangles cut
# along the edges of both, each row of cells merged along x.
proc rect_minus {rect others} {
  lassign $rect x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set cuts {}
  foreach other $others {
    lassign $other a1 b1 a2 b2
    if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} continue
    set cut [list [expr {max($a1, $x1)}] [expr {max($b1, $y1)}] [expr {min($a2, $x2)}] [expr {min($b2, $y2)}]]
    lappend cuts $cut
    lappend xs [lindex $cut 0] [lindex $cut 2]
    lappend ys [lindex $cut 1] [lindex $cut 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pieces {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set low [lindex $ys $j]
    set high [lindex $ys [expr {$j + 1}]]
    set start ""
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set left [lindex $xs $i]
      set right [lindex $xs [expr {$i + 1}]]
      set covered 0
      foreach cut $cuts {
        lassign $cut a1 b1 a2 b2
        if {$a1 <= $left && $a2 >= $right && $b1 <= $low && $b2 >= $high} {
          set covered 1
          break
        }
      }
      if {!$covered && $start eq ""} {
        set start $left
      } elseif {$covered && $start ne ""} {
        lappend pieces [list $start $low $left $high]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend pieces [list $start $low [lindex $xs end] $high]
    }
  }
  return $pieces
}

# ROUTER MARKERS
# A marker of a drt::check_drc report counts by its type, layer and box
proc markers {path} {
  set found [dict create]
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      dict incr found [list $type $layer $box]
    }
  }
  close $report
  return $found
}
