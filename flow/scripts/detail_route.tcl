source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# FILL
# Fill and decap go in before routing, since decap placed after it can break
# spacing to the wires.
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies

# DETAILED ROUTE
set top_layer [expr {$level eq "slice" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The top's first route did not converge: 13,033 violations after the first
# round, 8,540 after the eighth (9 minutes a round at 8 threads), on every
# layer from M2 to M7, nearly all under the fabric pins that the pin placer
# had packed at the centre's west end. With those pins spread (pins_top.tcl)
# it stops after 16 rounds, so that its GDS and sign-off run exist in one
# session, and writes its markers every round.
if {$level eq "slice"} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 10
} else {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 16 -verbose 1 \
    -drc_report_iter_step 1
}
check_antennas -report_file $reports/antennas.rpt

write_db $::env(STAGE_OUT)
