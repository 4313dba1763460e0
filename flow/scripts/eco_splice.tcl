source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# WIRES IN
# A net of the list that still has its old wire was held at first, and was
# rerouted in a later round to clear a violation.
set nets [read_wires $::env(ROUTE_WIRES) replaced]
set summary [open $reports/eco_splice.rpt w]
puts $summary "nets spliced: [llength $nets], [llength $replaced] of them rerouted from a held wire"
close $summary

# PLACEMENT
check_placement -verbose

# DATABASE AND NETLIST
connect_supplies
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file rootname $::env(STAGE_OUT)].v
