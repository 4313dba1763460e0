# Run with openroad -gui under QT_QPA_PLATFORM=offscreen: the display
# controls and heat maps exist only in the GUI.
read_db $::env(IMAGE_DB)
set area [expr {[info exists ::env(IMAGE_AREA)] ? $::env(IMAGE_AREA) : ""}]

# PLACEMENT DENSITY
gui::set_display_controls "Layers/*" visible false
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
if {$area eq ""} {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} else {
  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
exit
