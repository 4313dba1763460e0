# Every V1 via of the rerouted wires (ROUTE_WIRES, as eco_wires.tcl writes
# them) must have its M1 enclosure inside the M1 of the pins of its own net,
# or M1 would differ from A0. A via on no pin of its net fails as well.
source [file join [file dirname [info script]] a1_geometry.tcl]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]

proc pin_shapes {net} {
  global m1
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $m1} {
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

set report [open $::env(STAGE_OUT).tmp w]
set checked 0
set outside 0
set wires [open $::env(ROUTE_WIRES)]
while {[gets $wires line] >= 0} {
  set args [lassign $line op]
  switch -- $op {
    net {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "a1_vias: net $name of $::env(ROUTE_WIRES) is not in the design"
      }
      set pins [pin_shapes $net]
    }
    point {
      lassign $args x y
    }
    techvia - via {
      set via [expr {$op eq "techvia" ? [$tech findVia [lindex $args 0]] : [$block findVia [lindex $args 0]]}]
      if {$via eq "NULL"} {
        error "a1_vias: via [lindex $args 0] of $name is not in the design"
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m1} continue
        set enclosure [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set spill [rect_minus $enclosure $pins]
        incr checked
        if {[llength $spill] > 0} {
          incr outside
          puts $report "outside $name [lindex $args 0] ($x, $y): enclosure $enclosure, outside its pins $spill"
        }
      }
    }
  }
}
close $wires
puts $report "$checked V1 vias checked, $outside with M1 outside their pins"
close $report
puts "a1_vias: $checked V1 vias checked, $outside with M1 outside their pins"
if {$checked == 0} {
  error "a1_vias: no V1 via in $::env(ROUTE_WIRES)"
}
if {$outside > 0} {
  error "a1_vias: $outside V1 vias reach past their pins, listed in $::env(STAGE_OUT).tmp"
}
file rename -force $::env(STAGE_OUT).tmp $::env(STAGE_OUT)
