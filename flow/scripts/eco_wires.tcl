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
