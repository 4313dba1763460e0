# PIN CONSTRAINTS
# Fabric on the south edge and queue manager, clock, reset and scan on the
# north edge, both over the centre. Time of day on the west edge.
set slice_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cge_slice"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set centre_from [expr {double([lindex $slice_boxes 1 1]) / $dbu}]
set centre_to [expr {double([lindex $slice_boxes 2 0]) / $dbu}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# The pin placer put the 891 fabric pins on every M5 and M7 track at the
# centre's west end (about 100 pins in 5 um), and the first top route left
# 7,187 of its 7,248 violations in the 20 x 17 um there (route-02). They are
# placed here instead, evenly over the centre's south edge with 1 um kept at
# each end, alternately on M5 and M7 tracks, so that about 12 pins share each
# micron. Sizes meet each layer's minimum area.
#
# In name order the 331 incoming credit pins took the west 37% of the edge,
# and their hold buffers and capture registers filled the centre's
# south-west corner to 80-90% (route-03). Each bus is spread over the whole
# edge instead, by the position of its bit within the bus, so that bit i of
# the incoming and outgoing credit beats sit side by side.
proc bus_position {name} {
  global bus_widths
  if {![regexp {^(.*?)(\[([0-9]+)\])?$} $name -> bus - bit]} {
    error "unexpected pin name $name"
  }
  if {$bit eq ""} {
    return 0.5
  }
  expr {($bit + 0.5) / [dict get $bus_widths $bus]}
}
set bus_widths {}
foreach name [port_names {fab_*}] {
  regexp {^(.*?)(\[[0-9]+\])?$} $name -> bus
  dict incr bus_widths $bus
}
set fab_pins [lmap entry [lsort -real -index 0 [lmap name [lsort -dictionary [port_names {fab_*}]] {
  list [bus_position $name] $name
}]] {lindex $entry 1}]
set fab_count [llength $fab_pins]
set fab_from [expr {$centre_from + 1.0}]
set fab_step [expr {($centre_to - 1.0 - $fab_from) / ($fab_count - 1)}]
set fab_layers {
  M5 {offset 0.012 pitch 0.048 size {0.024 0.084}}
  M7 {offset 0.016 pitch 0.064 size {0.032 0.069}}
}
set k 0
foreach pin $fab_pins {
  set layer [expr {$k % 2 ? "M7" : "M5"}]
  set grid [dict get $fab_layers $layer]
  set offset [dict get $grid offset]
  set pitch [dict get $grid pitch]
  set size [dict get $grid size]
  set x [expr {$fab_from + $k * $fab_step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list $x [expr {[lindex $size 1] / 2}]] \
    -pin_size $size -force_to_die_boundary
  incr k
}
puts [format "Fabric pins: %d placed from x %.3f to %.3f um" $fab_count $fab_from [expr {$fab_from + ($fab_count - 1) * $fab_step}]]

# The clock port sits in the middle of the centre's north edge, so that the
# trunks to the four slices are about equal in pairs. Left to the pin placer
# it went to the centre's east end, and the tree builder then put buffers
# over a slice, where they could not be legalized.
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set clock_x [expr {0.012 + round((($centre_from + $centre_to) / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_top - 0.042}]] \
  -pin_size {0.024 0.084} -force_to_die_boundary
set_io_pin_constraint -region "top:$centre_from-$centre_to" \
  -pin_names [port_names {qm_* core_rst_n scan_*}]
set_io_pin_constraint -region "left:*" \
  -pin_names [port_names {tod_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
