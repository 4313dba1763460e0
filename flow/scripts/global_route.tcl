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

# STRIPS BY THE SLICES
# The router's first pass is two-dimensional and adds up the horizontal
# layers, so the gcells above and below a slice, where M2 and M4 are free,
# looked far emptier than those over it, where M6 alone is. In route-14 it
# sent slice 3's trunk down there and back, 159 um for 111, and the repairs
# below timed that route. The strips carry no route.
if {$level eq "top"} {
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cge_slice"} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    foreach strip [list [list [$die yMin] [$box yMin]] [list [$box yMax] [$die yMax]]] {
      set region [list $x1 [expr {double([lindex $strip 0]) / $dbu}] $x2 [expr {double([lindex $strip 1]) / $dbu}]]
      foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
    }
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

# TRUNK CROSSINGS
# The trunks of slices 0 and 3 cross the near slice with no repeater, 111 um
# on M6. In route-14 the router sent slice 3's down to the row of gcells
# below the slices and back, 159 um in all, and its extraction read 40.3 fF
# and 2.49 kohm against 24.8 fF straight in route-13, which left the slice's
# pin 40 ps late. Each trunk net that spans a slice therefore gets a straight
# guide on M6, in the gcell row near its pins with the fewest M6 guides of
# other nets and no M6 strap, and the detailed route follows it.
if {$level eq "top"} {
  set m6 [$tech findLayer M6]
  set slice_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cge_slice"} {
      lappend slice_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set crossings {}
  foreach net [$block getNets] {
    if {![string match clock_trunk_* [$net getName]]} continue
    set ends [lmap guide [$net getGuides] {
      if {![$guide isConnectedToTerm]} continue
      set box [$guide getBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set ends [lsort -unique -integer -index 0 $ends]
    if {[llength $ends] != 2} continue
    set west [lindex $ends 0]
    set east [lindex $ends 1]
    foreach span $slice_spans {
      if {[lindex $west 2] < [lindex $span 0] && [lindex $east 0] > [lindex $span 1]} {
        lappend crossings [list $net $west $east]
        break
      }
    }
  }

  # M6 straps, and the other nets' M6 guides, near each crossing
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set rows_searched 12
  foreach crossing $crossings {
    lassign $crossing net west east
    set gcell [expr {[lindex $west 3] - [lindex $west 1]}]
    set x_low [lindex $west 0]
    set x_high [lindex $east 2]
    set centre_row [expr {([lindex $west 1] + [lindex $east 1]) / 2 / $gcell * $gcell}]
    set band_low [expr {$centre_row - $rows_searched * $gcell}]
    set band_high [expr {$centre_row + ($rows_searched + 1) * $gcell}]
    set guides {}
    foreach other [$block getNets] {
      if {$other eq $net} continue
      foreach guide [$other getGuides] {
        if {[$guide getLayer] ne $m6} continue
        set box [$guide getBox]
        if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} continue
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set best {}
    for {set offset [expr {-$rows_searched}]} {$offset <= $rows_searched} {incr offset} {
      set row_low [expr {$centre_row + $offset * $gcell}]
      set row_high [expr {$row_low + $gcell}]
      set strapped 0
      foreach strap $straps {
        if {[lindex $strap 1] > $row_low && [lindex $strap 0] < $row_high} {
          set strapped 1
          break
        }
      }
      if {$strapped} continue
      # Deepest overlap of the row's guides along the crossing
      set events {}
      foreach box $guides {
        if {[lindex $box 3] <= $row_low || [lindex $box 1] >= $row_high} continue
        lappend events [list [expr {max([lindex $box 0], $x_low)}] 1] [list [expr {min([lindex $box 2], $x_high)}] -1]
      }
      set depth 0
      set deepest 0
      foreach event [lsort -integer -index 0 [lsort -integer -index 1 $events]] {
        incr depth [lindex $event 1]
        set deepest [expr {max($deepest, $depth)}]
      }
      set key [list $deepest [expr {abs($offset)}] $row_low]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best $key
      }
    }
    lassign $best deepest _ row_low
    set row_high [expr {$row_low + $gcell}]
    set old_length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] in [list $m6 [$tech findLayer M5] [$tech findLayer M7]]} {
        set old_length [expr {$old_length + max([$box dx], [$box dy]) - $gcell}]
      }
    }

    # Pin stacks, M5 to the row, and the M6 run
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set layer_names {M1 M2 M3 M4 M5 M6}
    foreach end [list $west $east] {
      lassign $end x1 y1 x2 y2
      for {set index 0} {$index < 4} {incr index} {
        set guide [odb::dbGuide_create $net [$tech findLayer [lindex $layer_names $index]] \
          [$tech findLayer [lindex $layer_names [expr {$index + 1}]]] [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        if {$index == 0} {
          $guide setIsConnectedToTerm 1
        }
      }
      set m5 [$tech findLayer M5]
      odb::dbGuide_create $net $m5 $m5 [odb::new_Rect $x1 [expr {min($y1, $row_low)}] $x2 [expr {max($y2, $row_high)}]] 0
      odb::dbGuide_create $net $m5 $m6 [odb::new_Rect $x1 $row_low $x2 $row_high] 0
    }
    odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $x_low $row_low $x_high $row_high] 0
    puts [format "trunk crossing %s: M6 guide at y %.2f to %.2f um, %.1f um long, %d other M6 guides at its deepest; the router's route ran %.1f um on M5 to M7" \
      [$net getName] [expr {double($row_low) / $dbu}] [expr {double($row_high) / $dbu}] \
      [expr {double($x_high - $x_low) / $dbu}] $deepest [expr {double($old_length) / $dbu}]]
  }
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
