# WIRE SHAPES
# The shapes of a routed net's wire, each as one of
#   segment layer x1 y1 x2 y2
#   patch layer x1 y1 x2 y2
#   techvia via x y x1 y1 x2 y2     (via a dbTechVia, the box over its layers)
#   via via x y x1 y1 x2 y2         (via a dbVia of the block)
# Segment boxes come from the database itself, so that width and end
# extensions are those of the wire.
set wire_decoder [odb::dbWireDecoder]
set wire_ops [dict create]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_ops [set odb::dbWireDecoder_$op] $op
}

# One decoder serves every wire: deleting one from Tcl corrupted the heap.
proc wire_shapes {wire} {
  global wire_decoder wire_ops
  set shapes {}
  set on_path 0
  $wire_decoder begin $wire
  while {[set op [dict get $wire_ops [$wire_decoder next]]] ne "END_DECODE"} {
    switch -- $op {
      PATH {
        set on_path 0
      }
      POINT - POINT_EXT {
        lassign [$wire_decoder getPoint] x y
        if {$on_path} {
          set shape [$wire getShape [$wire_decoder getJunctionId]]
          lappend shapes [list segment [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        set on_path 1
      }
      TECH_VIA - VIA {
        set shape [$wire getShape [$wire_decoder getJunctionId]]
        set via [expr {$op eq "VIA" ? [$wire_decoder getVia] : [$wire_decoder getTechVia]}]
        lappend shapes [list [string tolower [string map {_ ""} $op]] $via $x $y \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      RECT {
        set id [$wire_decoder getJunctionId]
        lappend shapes [list patch [$wire_decoder getLayer] \
          [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
          [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
      }
      ITERM - BTERM - RULE {}
      default {
        # Junctions, shorts and virtual wires do not occur in the router's
        # wires, and are refused rather than read wrongly.
        error "wire_shapes: net [[$wire getNet] getName] has a $op in its wire"
      }
    }
  }
  return $shapes
}

# WIRES AS TEXT
# A wire is written one decoder step a line, and built again from those
# lines with an encoder, so that it comes back exactly as it was.
proc write_wire {channel net} {
  global wire_decoder wire_ops
  puts $channel [list net [$net getName]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $channel end
    return
  }
  $wire_decoder begin $wire
  while {[set op [dict get $wire_ops [$wire_decoder next]]] ne "END_DECODE"} {
    switch -- $op {
      PATH {
        puts $channel [list path [[$wire_decoder getLayer] getName] [$wire_decoder getWireType]]
      }
      POINT {
        puts $channel [list point {*}[$wire_decoder getPoint]]
      }
      POINT_EXT {
        puts $channel [list point {*}[$wire_decoder getPoint_ext]]
      }
      TECH_VIA {
        puts $channel [list techvia [[$wire_decoder getTechVia] getName]]
      }
      VIA {
        puts $channel [list via [[$wire_decoder getVia] getName]]
      }
      RECT {
        set id [$wire_decoder getJunctionId]
        puts $channel [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }]]
      }
      ITERM {
        set iterm [$wire_decoder getITerm]
        puts $channel [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        puts $channel [list bterm [[$wire_decoder getBTerm] getName]]
      }
      default {
        # No net carries a non-default rule after global routing, and a
        # path's rule cannot be read from Tcl: a RULE is refused, not lost.
        error "write_wire: net [$net getName] has a $op in its wire"
      }
    }
  }
  puts $channel end
}

# Builds the wires of a file written by write_wire, replacing any wire that
# a net has. Returns the nets, and in replaced those whose wire was replaced.
set wire_encoder [odb::dbWireEncoder]
proc read_wires {file replaced_name} {
  global wire_encoder
  upvar 1 $replaced_name replaced
  set replaced {}
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set nets {}
  set wire "NULL"
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set args [lassign $line op]
    switch -- $op {
      net {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL"} {
          error "read_wires: net [lindex $args 0] of $file is not in the design"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend replaced $net
        }
        lappend nets $net
        set wire "NULL"
      }
      path {
        lassign $args layer_name type
        if {$wire eq "NULL"} {
          set wire [odb::dbWire_create $net]
          $wire_encoder begin $wire
        }
        $wire_encoder newPath [$tech findLayer $layer_name] $type
      }
      point {
        $wire_encoder addPoint {*}$args
      }
      techvia {
        $wire_encoder addTechVia [$tech findVia [lindex $args 0]]
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          error "read_wires: via [lindex $args 0] of $file is not in the design"
        }
        $wire_encoder addVia $via
      }
      rect {
        $wire_encoder addRect {*}$args
      }
      iterm {
        $wire_encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      }
      bterm {
        $wire_encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      end {
        if {$wire ne "NULL"} {
          $wire_encoder end
        }
      }
      default {
        error "read_wires: unknown line '$line' in $file"
      }
    }
  }
  close $channel
  return $nets
}

# HELD SHAPES AS OBSTRUCTIONS
# The router checks no corner spacing against special wires, so each held
# shape on M2 and above that touches a bin of the region is copied as an
# obstruction while the detailed route runs. Bins are squares of step from
# the die's corner, keyed {i j}, and a shape within margin of a bin touches
# it. Returns the obstructions.
proc held_copies_in {bins step margin} {
  global block
  set die [$block getDieArea]
  set upper [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
      dict set upper $layer 1
    }
  }

  set blocks {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set shapes [lmap box [$via getBoxes] {
            list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }]
        } else {
          set shapes [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          if {![dict exists $upper $layer]} continue
          set inside 0
          for {set i [expr {($x1 - $margin - [$die xMin]) / $step}]} {$i <= ($x2 + $margin - [$die xMin]) / $step} {incr i} {
            for {set j [expr {($y1 - $margin - [$die yMin]) / $step}]} {$j <= ($y2 + $margin - [$die yMin]) / $step} {incr j} {
              if {[dict exists $bins [list $i $j]]} {
                set inside 1
              }
            }
          }
          if {$inside} {
            lappend blocks [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
          }
        }
      }
    }
  }
  return $blocks
}

# OWNERS OF BLOCKING SHAPES
# A violation against a copy of a held shape names only an obstruction, so
# no held net would be routed again and the next round would meet the same
# shape. On the top of cts-07's second trial, round 2 ended all its 64
# iterations on one end-of-line marker of _06353_ against such copies. The
# held nets with a shape on the marker's layer within 0.1 um of it are
# added to the report as its sources, and so go to the next round.
proc obstruction_owners {markers_file} {
  global block
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  set wanted {}
  set channel [open $markers_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      set sources $line
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {[string match *obstruction:* $sources]} {
        lappend wanted [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
      }
    }
  }
  close $channel
  if {[llength $wanted] == 0} {
    return 0
  }
  set owners [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        foreach marker $wanted {
          lassign $marker marker_layer x1 y1 x2 y2
          if {$layer eq $marker_layer && [$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach &&
              [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
            dict set owners [$net getName] $marker
          }
        }
      }
    }
  }
  set report [open $markers_file a]
  dict for {name marker} $owners {
    lassign $marker layer x1 y1 x2 y2
    puts $report "violation type: held shape at a marker"
    puts $report "\tsrcs: net:$name"
    puts $report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $layer]
  }
  close $report
  return [dict size $owners]
}
