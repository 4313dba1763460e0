# Run with openroad -gui under QT_QPA_PLATFORM=offscreen, as density_image.tcl
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DISPLAY
# Cells as outlines on white, with every layer hidden. Highlights are drawn
# whatever the layer controls say, so only the clock's wires show.
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Physical/Tie high/low" visible true

# Cells smaller than a few pixels are skipped outside the detailed view,
# which leaves the top's cells out at 1200 px.
gui::set_display_controls "Misc/Detailed view" visible true

# MACROS
# Highlight groups are drawn in the order of their numbers. The macros take
# groups below the clock's (4), so that the clock wires stay on top.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "cge_slice"} {
    gui::highlight_inst [$inst getName] 0
  } else {
    gui::highlight_inst [$inst getName] 2
  }
}

# CLOCK NETS
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    gui::highlight_net [$net getName] 4
  }
}

# IMAGE
# Without -area the picture takes the shape of the offscreen window, not of the die
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
