set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
source [file join [file dirname [info script]] open.tcl]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARASITICS
estimate_parasitics -placement

# SLACK
# First as the flow sees it, with scan_en and scan_mode free, then as sign-off
# sees it, with both held (0 in func, 1 in shift). The worst paths are taken
# from the second view.
proc slack_summary {channel view} {
  puts $channel [format "%-9s setup WNS %8.1f ps  TNS %10.1f ps  failing %5d | hold WNS %7.1f ps  TNS %8.1f ps  failing %5d" \
    $view [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
}

set summary [open $reports/timing_$mode.rpt w]
puts $summary "$::env(DESIGN), mode $mode, SS (WC libraries), placement parasitics, ideal clocks"
slack_summary $summary flow
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]
slack_summary $summary sign-off
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $reports/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/paths_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.rpt
check_setup -verbose > $reports/check_setup_$mode.rpt

# UTILIZATION BY REGION
# Standard-cell area over the region's rows, macros and halos taken out
proc cell_area_in {x_min y_min x_max y_max} {
  global block
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x_min && $cx < $x_max && $cy >= $y_min && $cy < $y_max} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc row_area_in {x_min y_min x_max y_max} {
  global block
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
    set height [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

set core [$block getCoreArea]
if {$level eq "slice"} {
  set regions [list slice [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
} else {
  set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cge_slice"} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  set west_end [[[lindex $slices 0 0] getBBox] xMin]
  set centre_start [[[lindex $slices 1 0] getBBox] xMax]
  set centre_end [[[lindex $slices 2 0] getBBox] xMin]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set regions [list \
    "west strip" [list [$core xMin] [$core yMin] $west_end [$core yMax]] \
    "centre south" [list $centre_start [$core yMin] $centre_end $mid_y] \
    "centre north" [list $centre_start $mid_y $centre_end [$core yMax]]]
}
set utilization [open $reports/utilization.rpt w]
puts $utilization [format "%-14s %10s %10s %6s" region "cells um2" "rows um2" util]
dict for {name box} $regions {
  set cells [expr {[cell_area_in {*}$box] / ($dbu * $dbu)}]
  set rows [expr {[row_area_in {*}$box] / ($dbu * $dbu)}]
  puts $utilization [format "%-14s %10.1f %10.1f %5.1f%%" $name $cells $rows [expr {100.0 * $cells / $rows}]]
}

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
puts $utilization [format "\nSLVT cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $utilization

puts [exec cat $reports/timing_$mode.rpt]
puts [exec cat $reports/utilization.rpt]
