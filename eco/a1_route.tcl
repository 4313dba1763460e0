# Every layer below M2 must stay as in A0, so each new V1 via must have its
# M1 enclosure inside its pin. The router's via-in-pin option (M1 to M1)
# only rejects an enclosure that leaves a pin across M1's direction: on an
# INVx1 output it kept access points on the ends of the horizontal M1 tabs,
# where VIA12's 22 nm of M1 overhang the 18 nm tab by 11 nm. While the
# detailed route runs, the M1 around every pin of a rerouted net, as far
# out as a V1 enclosure reaches, is therefore an obstruction.
#
# The held nets are special wires in this session, and the router checks no
# corner spacing against special wires, so the splice brought Corner
# Spacing markers on M2 and M3 that the route never saw. Each held shape on
# M2 and above inside the squares of the change (a1_geometry.tcl) is
# therefore copied as an obstruction, against which every rule is checked.
# The obstructions exist only in this session: its wires are written out
# and spliced into patched.odb.
source [file join [file dirname [info script]] a1_geometry.tcl]

# M1 AROUND THE PINS
proc pin_end_blocks {} {
  global block reroute
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set reach_x 0
  set reach_y 0
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m1} {
        set reach_x [expr {max($reach_x, -[$box xMin], [$box xMax])}]
        set reach_y [expr {max($reach_y, -[$box yMin], [$box yMax])}]
      }
    }
  }
  set blocks {}
  dict for {name net} $reroute {
    foreach iterm [$net getITerms] {
      set cell_shapes {}
      foreach other [[$iterm getInst] getITerms] {
        foreach shape [$other getGeometries] {
          lassign $shape layer rect
          if {$layer eq $m1} {
            lappend cell_shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer ne $m1} continue
        set reach [list [expr {[$rect xMin] - $reach_x}] [expr {[$rect yMin] - $reach_y}] \
          [expr {[$rect xMax] + $reach_x}] [expr {[$rect yMax] + $reach_y}]]
        foreach piece [rect_minus $reach $cell_shapes] {
          lappend blocks [odb::dbObstruction_create $block $m1 {*}$piece]
        }
      }
    }
  }
  return $blocks
}

# HELD SHAPES IN THE SQUARES
proc held_copies {} {
  global block
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(20.0 * $dbu)}]
  set squares [dict create]
  foreach tile [change_squares $::env(DRC_BOXES)] {
    lassign $tile x y
    dict set squares [list [expr {($x - [$die xMin]) / $step}] [expr {($y - [$die yMin]) / $step}]] 1
  }
  return [held_copies_in $squares $step [expr {round(1.0 * $dbu)}]]
}

# MARKERS OF THE SQUARES
# The router's own check can end clean on wires that drt::check_drc still
# marks in the squares of a1_drc.tcl. On the slice of the new A0, a VIA34
# and a VIA23 of one net 39 nm apart on M3, whose enclosures leave an 8 nm
# gap that the wire between them covers, gave Metal Spacing and EOL markers
# in their 20 um square, and none in a 2 um box around them. The squares
# are therefore checked in this session as after the splice. The nets of a
# new marker on a routed net go to the next round, and its box is blocked
# while that round routes, since a second round without the block built
# the same pair of vias again. A marker of the router's own report is left
# out, since its nets go to the next round anyway: on the new A0 top its
# Shorts on M2, blocked, held the next round at 2 violations, where it had
# routed clean without them.
proc square_markers {markers_file} {
  global block out_dir reroute round summary
  set dbu [$block getDbUnitsPerMicron]
  set baseline [markers $::env(DRC_BASELINE)]
  set reported [markers $markers_file]
  set seen [dict create]
  set found 0
  set report [open $markers_file a]
  set blocks [open $out_dir/route_$round.blocks w]
  set part $out_dir/route_${round}_square.rpt

  # Squares that the routed wires reach
  set die [$block getDieArea]
  set step [expr {round(20.0 * $dbu)}]
  set margin [expr {round(1.0 * $dbu)}]
  set reached [dict create]
  dict for {name net} $reroute {
    if {[$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      lassign [expr {[lindex $shape 0] in {segment patch} ? [lrange $shape 2 5] : [lrange $shape 4 7]}] x1 y1 x2 y2
      for {set i [expr {($x1 - $margin - [$die xMin]) / $step}]} {$i <= ($x2 + $margin - [$die xMin]) / $step} {incr i} {
        for {set j [expr {($y1 - $margin - [$die yMin]) / $step}]} {$j <= ($y2 + $margin - [$die yMin]) / $step} {incr j} {
          dict set reached [list $i $j] 1
        }
      }
    }
  }

  set index 0
  set candidates {}
  foreach tile [change_squares $::env(DRC_BOXES)] {
    lassign $tile x1 y1
    if {![dict exists $reached [list [expr {($x1 - [$die xMin]) / $step}] [expr {($y1 - [$die yMin]) / $step}]]]} continue
    drt::check_drc -box $tile -output_file $part -marker_name A1_ROUTE_$index
    incr index
    set channel [open $part]
    while {[gets $channel line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set record $line\n
        set sources ""
      } elseif {[regexp {^\s*srcs:} $line]} {
        set sources $line
        append record $line\n
      } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
        append record $line\n
        set key [list $type $layer $box]
        dict incr seen $key
        set before [expr {[dict exists $baseline $key] ? [dict get $baseline $key] : 0}]
        if {[dict exists $reported $key]} {
          incr before [dict get $reported $key]
        }
        set routed 0
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.*)$} $source -> name] && [dict exists $reroute $name]} {
            set routed 1
          }
        }
        if {$routed && [dict get $seen $key] > $before} {
          regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x1 y1 x2 y2
          lappend candidates [list $record $type $layer $box $sources \
            [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]]
        }
      }
    }
    close $channel
  }
  file delete $part

  # Same-net markers (a1_geometry.tcl) are listed and not counted
  set owners {}
  if {[llength $candidates] > 0} {
    set owners [touching_owners [lmap candidate $candidates {lindex $candidate 5}]]
  }
  foreach candidate $candidates shape_owners $owners {
    lassign $candidate record type layer box sources marker
    if {[same_net_marker $sources $shape_owners]} {
      puts $summary "same-net marker in the squares, not counted: $type on $layer $box, $sources"
      continue
    }
    puts -nonewline $report $record
    puts $blocks $marker
    puts $summary "new marker in the squares: $type on $layer $box, $sources, touching [join $shape_owners {, }]"
    marker_shapes {*}$marker
    incr found
  }
  close $blocks
  close $report
  return $found
}

# SHAPES AT A NEW MARKER
# drt::check_drc names one side of some markers only (an M1 short of a
# routed net alone on the top of 26a1c8c). Every shape on the marker's
# layer within 50 nm of it goes to the round's summary: routed and held
# wires, obstructions, and the pins and obstructions of the cells there.
proc marker_shapes {layer_name x1 y1 x2 y2} {
  global block summary reroute
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.05 * $dbu)}]
  set near [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  set found {}
  set touches {apply {{near a1 b1 a2 b2} {
    lassign $near n1 m1 n2 m2
    expr {$a1 <= $n2 && $a2 >= $n1 && $b1 <= $m2 && $b2 >= $m1}
  }}}
  dict for {name net} $reroute {
    if {[$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] in {segment patch}} {
        lassign $shape kind layer a1 b1 a2 b2
        if {[$layer getName] eq $layer_name && [{*}$touches $near $a1 $b1 $a2 $b2]} {
          lappend found [list $kind $name $a1 $b1 $a2 $b2]
        }
      } else {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
          set a1 [expr {$x + [$box xMin]}]
          set b1 [expr {$y + [$box yMin]}]
          set a2 [expr {$x + [$box xMax]}]
          set b2 [expr {$y + [$box yMax]}]
          if {[{*}$touches $near $a1 $b1 $a2 $b2]} {
            lappend found [list "$kind [$via getName]" $name $a1 $b1 $a2 $b2]
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[[$sbox getTechLayer] getName] ne $layer_name} continue
        if {[{*}$touches $near [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend found [list special [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
    if {[{*}$touches $near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend found [list obstruction - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![{*}$touches $near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set owner [$inst getName]/[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "-" : [$net getName]}]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne $layer_name} continue
        if {[{*}$touches $near [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
          lappend found [list pin $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach obs [[$inst getMaster] getObstructions] {
      if {[$obs getTechLayer] eq "NULL" || [[$obs getTechLayer] getName] ne $layer_name} continue
      lassign [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] a1 b1 a2 b2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $a2}] [expr {$width - $a1}]] a1 a2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $b2}] [expr {$height - $b1}]] b1 b2
      }
      lassign [list [expr {[$box xMin] + $a1}] [expr {[$box yMin] + $b1}] [expr {[$box xMin] + $a2}] [expr {[$box yMin] + $b2}]] a1 b1 a2 b2
      if {[{*}$touches $near $a1 $b1 $a2 $b2]} {
        lappend found [list cell_obstruction [$inst getName]:$orient $a1 $b1 $a2 $b2]
      }
    }
  }
  foreach shape $found {
    lassign $shape kind owner a1 b1 a2 b2
    puts $summary [format "  near the marker: %-18s %-40s %s (%.3f, %.3f) - (%.3f, %.3f)" $kind $owner $layer_name \
      [expr {double($a1) / $dbu}] [expr {double($b1) / $dbu}] [expr {double($a2) / $dbu}] [expr {double($b2) / $dbu}]]
  }
  flush $summary
}

proc marker_blocks {} {
  global block out_dir round
  set tech [ord::get_db_tech]
  set blocks {}
  for {set earlier 1} {$earlier < $round} {incr earlier} {
    if {![file exists $out_dir/route_$earlier.blocks]} continue
    set channel [open $out_dir/route_$earlier.blocks]
    while {[gets $channel line] >= 0} {
      lassign $line layer x1 y1 x2 y2
      if {$x1 < $x2 && $y1 < $y2} {
        lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      }
    }
    close $channel
  }
  return $blocks
}

rename detailed_route detailed_route_anywhere
proc detailed_route {args} {
  global summary
  set pin_blocks [pin_end_blocks]
  set copies [held_copies]
  set marker_blocks [marker_blocks]
  puts $summary "obstructions: [llength $pin_blocks] on M1 around the pins, [llength $copies] copies of held shapes,\
    [llength $marker_blocks] on markers of earlier rounds"
  flush $summary
  detailed_route_anywhere -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 {*}$args
  foreach obstruction [concat $pin_blocks $copies $marker_blocks] {
    odb::dbObstruction_destroy $obstruction
  }
  set markers_file [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  puts $summary "held nets at markers against obstructions: [obstruction_owners $markers_file]"
  flush $summary
  if {[info exists ::env(DRC_BASELINE)]} {
    set found [square_markers [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]]
    puts $summary "markers of the squares: $found new on routed nets"
    flush $summary
  }
}

# OLD WIRES BELOW M2
# A held net named in a violation is routed again in a later round, and its
# old wire is removed with the M1 of its V1 vias. Those M1 shapes are
# written out as a1_patch.tcl writes the changed nets' ones, and
# a1_splice.tcl adds them back as patches.
rename read_def read_def_only
proc read_def {args} {
  read_def_only {*}$args
  set block [ord::get_db_block]
  set decoder [odb::dbWireDecoder]
  set names [open $::env(ROUTE_NETS)]
  set out [open $::env(BUILD_DIR)/route_$::env(ROUTE_ROUND).m1 w]
  foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        if {[[$decoder getLayer] getName] eq "M1"} {
          set id [$decoder getJunctionId]
          lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] x1 y1 x2 y2
          puts $out [list $name $x $y [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M1"} {
            puts $out [list $name $x $y [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  close $names
  close $out
}

source [file join [file dirname [info script]] .. flow scripts eco_route.tcl]
