source [file join [file dirname [info script]] open.tcl]

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
