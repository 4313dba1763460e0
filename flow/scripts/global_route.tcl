source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# LAYERS
# The slice keeps to M5, so that the top's M6 and M7 pass over it.
set top_layer [expr {$level eq "slice" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5

# M2 keeps the platform's 25% reserve for pin access, and the slice's layers
# above give up 15%. At 25% on every layer the slice's global route still
# overflowed by 409 after ten extra rounds, mostly on M3 at the banks' pin
# edges and between the pipes.
set_global_routing_layer_adjustment M2 0.25
if {$level eq "slice"} {
  set_global_routing_layer_adjustment M3-M5 0.15
} else {
  # Every signal between a far slice and the centre crosses the near slice on
  # M6, and with 15% held back there the route ended 1,195 over, all above
  # slices 1 and 2. Above the slices M6 and M7 carry through-routes alone,
  # so they keep no reserve, and the layers below keep 10%.
  set_global_routing_layer_adjustment M3-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.0
}

# CLOCK NET RULES
# The tree's double-spacing rule on its root nets cost the router a round of
# rip-up for every gated tree (GRT-0273), and the route did not converge.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Setup is repaired with the scan ports held low, hold with them free, as
# after the clock tree. With the fitted layer RC the estimate still read
# long nets' capacitance up to a fifth light against extraction (rc-01), so
# slew and capacitance keep 15% and setup 10 ps in hand. The same values read
# the top's worst path 21 ps early against its extraction (rc-01, M6 and M7
# wiring not fitted), so the top keeps 30 ps.
#
# The top keeps 25% of slew in hand. Its worst slew miss in route-06,
# u_tap.west_data[162] from the centre across slice 1 to slice 0, read 441 ps
# in sign-off's extraction against 374 ps in this estimate on the saved
# database, a ratio of 1.18, which 15% does not cover.
set slew_margin [expr {$level eq "top" ? 25 : 15}]
repair_design -slew_margin $slew_margin -cap_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin [expr {$level eq "top" ? 30 : 10}] -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]
# Hold keeps 40 ps of setup slack in hand, as after the clock tree (cts.tcl).
repair_hold -hold_margin 10 -setup_margin 40
global_route -start_incremental
detailed_placement -max_displacement [expr {$level eq "top" ? {60 30} : {20 10}}]
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# SECOND DESIGN REPAIR
# At the top the setup and hold repairs and the cells' legalization, up to
# 60 um away, undid part of the first design repair: re-routed, route-06's
# saved database read that net at 374 ps, over the 320 ps limit, after the
# repair had left no slew miss in its own estimate. The top is repaired again
# on the new route. The slice met every slew limit in route-06 and is left as
# it was.
if {$level eq "top"} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin 15
  global_route -start_incremental
  # As far as the first legalization may move a cell: with the facing
  # roots' delay cells in the centre, cts-05 left two cells unplaced at
  # {20 10} (DPL-0036)
  detailed_placement -max_displacement {60 30}
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired2.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
