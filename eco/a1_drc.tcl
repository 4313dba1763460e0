# The router's check, drt::check_drc, over the whole slice grew past 26 GB
# and was stopped by the kernel, while one 20 um square took 1.7 GB and
# 31 s. The A1 check therefore covers only the squares of a 20 um grid
# that the changed nets touch with their pins and their old wires
# (DRC_BOXES, from a1_patch.tcl), the same squares before and after.
source [file join [file dirname [info script]] a1_geometry.tcl]
read_db $::env(STAGE_IN)
set_thread_count $::env(NUM_CORES)
set tiles [change_squares $::env(DRC_BOXES)]

# The new wires must lie inside the squares, or the check would miss them
if {[info exists ::env(ROUTE_WIRES)]} {
  set wires [open $::env(ROUTE_WIRES)]
  while {[gets $wires line] >= 0} {
    lassign $line op x y
    if {$op eq "net"} {
      set net $x
    } elseif {$op eq "point"} {
      set inside 0
      foreach tile $tiles {
        lassign $tile x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "a1_drc: the wire of $net passes ($x, $y), outside the checked squares"
      }
    }
  }
  close $wires
}

# CHECK
set out [open $::env(STAGE_OUT).tmp w]
set index 0
foreach tile $tiles {
  set part $::env(STAGE_OUT).$index
  drt::check_drc -box $tile -output_file $part -marker_name A1_DRC_$index
  set file [open $part]
  puts -nonewline $out [read $file]
  close $file
  file delete $part
  incr index
}
close $out
puts "a1_drc: [llength $tiles] squares of 20 um checked"

# NEW MARKERS
if {[info exists ::env(DRC_BASELINE)]} {
  set before [markers $::env(DRC_BASELINE)]
  set after [markers $::env(STAGE_OUT).tmp]
  set new_keys {}
  dict for {key count} $after {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
    if {$count > $old} {
      lappend new_keys $key [expr {$count - $old}]
    }
  }

  # Sources of each new marker, and the owners of the shapes at it
  set sources_of [dict create]
  set report [open $::env(STAGE_OUT).tmp]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:} $line]} {
      set sources $line
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      dict lappend sources_of [list $type $layer $box] $sources
    }
  }
  close $report
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes {}
  foreach {key extra} $new_keys {
    lassign $key type layer box
    regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x1 y1 x2 y2
    lappend shapes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
  set owners {}
  if {[llength $shapes] > 0} {
    set owners [touching_owners $shapes]
  }

  # Same-net markers (a1_geometry.tcl) are listed and not counted
  set new_count 0
  set same_net 0
  set new [open [file rootname $::env(STAGE_OUT)]_new.rpt w]
  foreach {key extra} $new_keys shape_owners $owners {
    set all_own 1
    foreach sources [lsort -unique [dict get $sources_of $key]] {
      if {![same_net_marker $sources $shape_owners]} {
        set all_own 0
      }
    }
    if {$all_own} {
      puts $new "same-net, not counted: $key [lindex [dict get $sources_of $key] 0]"
      incr same_net $extra
    } else {
      puts $new "$key [lsort -unique [dict get $sources_of $key]], touching [join $shape_owners {, }]"
      incr new_count $extra
    }
  }
  close $new
  set line "markers: [dict size $before] before, [dict size $after] after, $new_count new, $same_net same-net not counted"
  puts "a1_drc: $line"
  if {$new_count > 0} {
    error "a1_drc: $new_count new router markers, listed in [file rootname $::env(STAGE_OUT)]_new.rpt"
  }
}
file rename -force $::env(STAGE_OUT).tmp $::env(STAGE_OUT)
