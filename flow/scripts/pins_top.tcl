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

set_io_pin_constraint -region "bottom:$centre_from-$centre_to" \
  -pin_names [port_names {fab_*}]
set_io_pin_constraint -region "top:$centre_from-$centre_to" \
  -pin_names [port_names {qm_* core_clk core_rst_n scan_*}]
set_io_pin_constraint -region "left:*" \
  -pin_names [port_names {tod_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
