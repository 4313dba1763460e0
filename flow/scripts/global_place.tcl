source [file join [file dirname [info script]] open.tcl]

# PLACEMENT WITHOUT PINS
# The top's wires to the slices pull cells over the slices' footprints, where
# the density gradient is flat. Below a target density of 0.8 the top's
# placement then diverged (GPL-0305).
set density [expr {$level eq "slice" ? 0.65 : 0.8}]
global_placement -skip_io -density $density

# PINS
source [file join [file dirname [info script]] pins_$level.tcl]

# PLACEMENT
global_placement -density $density -routability_driven -timing_driven

connect_supplies

write_db $::env(STAGE_OUT)
