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

set in [open $::env(ROUTE_WIRES)]
set cleared [file join [file dirname $::env(ROUTE_WIRES)] spliced.wires]
set out [open $cleared w]
set net ""
set added 0
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    set net [lindex $line 1]
  } elseif {[lindex $line 0] eq "path"} {
    set line [list path [lindex $line 1] [lindex $line 2] ""]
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
puts "a1_splice: $added M1 patches added"
set ::env(ROUTE_WIRES) $cleared

source [file join [file dirname [info script]] .. flow scripts eco_splice.tcl]
