# WIRES AS ROUTED
# write_wire (eco_wires.tcl) writes a rule for every path from
# dbWireDecoder getRule, which names a rule only after a RULE step, so
# each path carried an object name that read_wires cannot find (it then
# crashed in newPath). No rerouted net has a nondefault rule (a1_patch.tcl
# stops if one has), so the rule is cleared on every path.
#
# M1 PATCHES
# The M1 rectangles of the old V1 vias (M1_PATCHES, from a1_patch.tcl) are
# added to the wire of the net that owns their pin, each as a patch at the
# old via's place.
set patches [dict create]
set file [open $::env(M1_PATCHES)]
while {[gets $file line] >= 0} {
  lassign $line net x y x1 y1 x2 y2
  dict lappend patches $net [list path M1 ROUTED ""] [list point $x $y] \
    [list rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
}
close $file

# PATCHES BESIDE A VIA
# The router can leave a patch that only touches the enclosure of a via at
# its point, such as RECT ( -23 -9 -14 9 ) beside a VIA12 on M2. The
# router's check then reads the patch alone as a Min Width fault (route-07's
# A1 top, net a1_seen), though the metal drawn is legal. Such a patch is
# widened over the enclosure to the via's centre, which leaves the drawn
# metal exactly as it was.
#
# The database is read later, by eco_splice.tcl, so the vias' shapes come
# from the technology LEF.
proc lef_vias {path} {
  set vias [dict create]
  set channel [open $path]
  set scale 1000
  set via ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      DATABASE {
        set scale [lindex $words 2]
      }
      VIA {
        set via [lindex $words 1]
        dict set vias $via {}
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$via ne ""} {
          dict lappend vias $via [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $scale)}}]]
        }
      }
      END {
        if {[lindex $words 1] eq $via} {
          set via ""
        }
      }
    }
  }
  close $channel
  return $vias
}
set tech_vias [lef_vias $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]

set via_points [dict create]
set in [open $::env(ROUTE_WIRES)]
set point ""
while {[gets $in line] >= 0} {
  switch -- [lindex $line 0] {
    net {
      set net [lindex $line 1]
    }
    point {
      set point [lrange $line 1 2]
    }
    techvia {
      dict lappend via_points [list $net {*}$point] [dict get $tech_vias [lindex $line 1]]
    }
  }
}
close $in

proc touching_patch {net layer point rect} {
  global via_points
  lassign $rect x1 y1 x2 y2
  if {![dict exists $via_points [list $net {*}$point]]} {
    return $rect
  }
  foreach via [dict get $via_points [list $net {*}$point]] {
    foreach box $via {
      lassign $box box_layer left bottom right top
      if {$box_layer ne $layer} continue
      set within_y [expr {$y1 >= $bottom && $y2 <= $top}]
      set within_x [expr {$x1 >= $left && $x2 <= $right}]
      if {$within_y && $x2 == $left} {
        return [list $x1 $y1 0 $y2]
      } elseif {$within_y && $x1 == $right} {
        return [list 0 $y1 $x2 $y2]
      } elseif {$within_x && $y2 == $bottom} {
        return [list $x1 $y1 $x2 0]
      } elseif {$within_x && $y1 == $top} {
        return [list $x1 0 $x2 $y2]
      }
    }
  }
  return $rect
}

set in [open $::env(ROUTE_WIRES)]
set cleared [file join [file dirname $::env(ROUTE_WIRES)] spliced.wires]
set out [open $cleared w]
set net ""
set added 0
set widened 0
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    set net [lindex $line 1]
  } elseif {[lindex $line 0] eq "path"} {
    set layer [lindex $line 1]
    set line [list path $layer [lindex $line 2] ""]
  } elseif {[lindex $line 0] eq "point"} {
    set point [lrange $line 1 2]
  } elseif {[lindex $line 0] eq "rect"} {
    set rect [touching_patch $net $layer $point [lrange $line 1 4]]
    if {$rect ne [lrange $line 1 4]} {
      puts "a1_splice: patch of $net at $point on $layer widened from [lrange $line 1 4] to $rect"
      set line [list rect {*}$rect]
      incr widened
    }
  } elseif {$line eq "end" && [dict exists $patches $net]} {
    foreach patch [dict get $patches $net] {
      puts $out $patch
    }
    incr added [expr {[llength [dict get $patches $net]] / 3}]
    dict unset patches $net
  }
  puts $out $line
}
close $in
close $out
if {[dict size $patches] > 0} {
  error "a1_splice: M1 patches for nets that were not rerouted: [dict keys $patches]"
}
puts "a1_splice: $added M1 patches added, $widened patches widened over their via"
set ::env(ROUTE_WIRES) $cleared

source [file join [file dirname [info script]] .. flow scripts eco_splice.tcl]
