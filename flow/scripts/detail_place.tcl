source [file join [file dirname [info script]] open.tcl]

# LEGALIZATION
# Cells that global placement left over the slices travel up to half a
# slice to the nearest free row.
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
