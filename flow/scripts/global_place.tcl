source [file join [file dirname [info script]] open.tcl]

# TARGET DENSITY
# At a target of 0.8 the top's scale lanes packed toward the fabric pins that
# feed them, and the centre's south half started at 69% while the north half
# held 54%. A target just above the centre's mean fill spreads them over
# both halves.
set density 0.65

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $density

# PINS
source [file join [file dirname [info script]] pins_$level.tcl]

# PORT BUFFERS
# Added before placement, so that the placer spreads the rest around them.
# Added at repair, the top's fabric port buffers alone took 3% of the
# centre's south half on top of its placed logic.
buffer_ports

# PLACEMENT
# scan_en and scan_mode are held low in func mode, as sign-off times it, so
# that the timing-driven weights go to the func paths. The scan_en tree is
# built at repair.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_placement -density $density -routability_driven -timing_driven
unset_case_analysis [get_ports {scan_en scan_mode}]

connect_supplies

write_db $::env(STAGE_OUT)
