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

# SAME-NET MARKERS
# drt::check_drc also marks patterns of one net alone. On the A1 top a V1
# via whose M1 lies inside the L-shaped input pin of a spare NOR2, at the
# corner of the pin's tab, came out as a Short and an end-of-line keep-out
# naming that net and nothing else, and the router's own check passed it.
# A marker is taken as its net's own when its sources name one net and
# nothing else, and every shape on its layer that touches its box (wires,
# special wires, pins, obstructions and cell obstructions) belongs to that
# net. Such markers are listed apart and not counted as new.
set a1_wire_script [file normalize [file join [file dirname [info script]] .. flow scripts eco_wires.tcl]]

# The owners of the shapes that touch each marker, one list per marker,
# for markers given as {layer x1 y1 x2 y2} in database units
proc touching_owners {markers} {
  if {[info commands wire_shapes] eq ""} {
    uplevel #0 [list source $::a1_wire_script]
  }
  set block [ord::get_db_block]
  set owners [lmap marker $markers { list }]
  set check {apply {{markers owners layer_name owner a1 b1 a2 b2} {
    set index 0
    foreach marker $markers {
      lassign $marker layer x1 y1 x2 y2
      if {$layer eq $layer_name && $a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
        lset owners $index [lsort -unique [concat [lindex $owners $index] [list $owner]]]
      }
      incr index
    }
    return $owners
  }}}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] in {segment patch}} {
          lassign $shape kind layer a1 b1 a2 b2
          set owners [{*}$check $markers $owners [$layer getName] $name $a1 $b1 $a2 $b2]
        } else {
          lassign $shape kind via x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq "NULL"} continue
            set owners [{*}$check $markers $owners [[$box getTechLayer] getName] $name \
              [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq "NULL"} continue
            set owners [{*}$check $markers $owners [[$box getTechLayer] getName] $name \
              [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          set owners [{*}$check $markers $owners [[$sbox getTechLayer] getName] $name \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} continue
    set owners [{*}$check $markers $owners [[$box getTechLayer] getName] obstruction \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach marker $markers {
      lassign $marker layer x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        set near 1
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set owner [expr {$net eq "NULL" ? "pin [$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set owners [{*}$check $markers $owners [$layer getName] $owner \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach obs [[$inst getMaster] getObstructions] {
      if {[$obs getTechLayer] eq "NULL"} continue
      lassign [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] a1 b1 a2 b2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $a2}] [expr {$width - $a1}]] a1 a2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $b2}] [expr {$height - $b1}]] b1 b2
      }
      set owners [{*}$check $markers $owners [[$obs getTechLayer] getName] "cell [$inst getName]" \
        [expr {[$box xMin] + $a1}] [expr {[$box yMin] + $b1}] [expr {[$box xMin] + $a2}] [expr {[$box yMin] + $b2}]]
    }
  }
  return $owners
}

# 1 when the sources (a srcs line) name one net and nothing else, and that
# net owns every touching shape
proc same_net_marker {sources owners} {
  set tokens [lrange [regexp -all -inline {\S+} $sources] 1 end]
  if {[llength $tokens] != 1 || ![regexp {^net:(.*)$} [lindex $tokens 0] -> name]} {
    return 0
  }
  expr {[llength $owners] > 0 && [lsort -unique $owners] eq [list $name]}
}
