source [file join [file dirname [info script]] open.tcl]
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
file mkdir $reports

set summary [open $reports/eco.rpt w]
set step_start [clock milliseconds]
proc step_done {label} {
  global summary step_start
  set now [clock milliseconds]
  puts $summary [format "time %-26s %8.1f s" $label [expr {($now - $step_start) / 1000.0}]]
  flush $summary
  set step_start $now
}

proc slack_line {label} {
  global corners
  set line [format "%-14s" $label]
  foreach corner $corners {
    append line [format " | %s setup %7.1f ps (TNS %9.1f) hold %6.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  return $line
}

proc scan_held {script} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  uplevel 1 $script
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

# INPUT AS ROUTED
# The check of untouched wires compares against this DEF.
write_def $out_dir/before.def
step_done "input DEF"

# PARASITICS
# Every routed net is timed from sign-off's SPEF. The nets that the repair
# builds or changes are estimated from placement: without a source the
# resizer times them with no wire at all (EST-0027), and estimate_parasitics
# ahead of read_spef stops repair_design (EST-0104).
proc read_parasitics {} {
  global corners
  foreach corner $corners {
    set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
    if {[llength $corners] == 1} {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
}
read_parasitics
est::set_parasitics_src placement
scan_held { puts $summary [slack_line "before, func"] }
puts $summary "before: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
step_done "parasitics"

# CELLS AND PINS BEFORE
# A cell whose pins and blockages match its old master's (a swap of Vt) leaves
# its nets' wires valid, so masters are compared by that geometry.
set geometry_ids [dict create]
set master_geometry [dict create]
proc geometry_id {master} {
  global geometry_ids master_geometry
  set name [$master getName]
  if {[dict exists $master_geometry $name]} {
    return [dict get $master_geometry $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set key [lsort $shapes]
  if {![dict exists $geometry_ids $key]} {
    dict set geometry_ids $key [dict size $geometry_ids]
  }
  set id [dict get $geometry_ids $key]
  dict set master_geometry $name $id
  return $id
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
      [$inst getOrient] [geometry_id [$inst getMaster]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Fill and decap leave, so that new cells find room. The fill placer names
# each piece by its row and site, so that it puts back the same pieces
# wherever no cell changed.
set fill_masters [concat {*}[lmap vt {L R SL} {
  lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $name _ASAP7_75t_$vt }
}]]
set fillers_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}
step_done "state recorded"

# REPAIR
# Every net that the repair changes is rerouted among fixed neighbours, so
# the repair is kept to what the misses need: small margins (the nets that
# it leaves alone keep their extracted parasitics), Vt swaps and upsizing
# ahead of new buffers, and no pin swap, cloning or buffer removal.
#
# Registers, clock gates and latches keep their masters, so that no clock net
# is rerouted. In a first run the repair resized 103 registers, and put 70
# clock nets, which route on M4 and M5 only, into the reroute among the held
# wires. A dont_touch on the cells instead stopped repair_design, which then
# could not buffer before their pins (RSZ-3006).
set_dont_use [get_lib_cells {DFF* SDF* ICG* DLL* DHL* ASYNC*}]

# REGISTER VT
# Most slew misses are on nets driven by a register's QN. Such a register
# takes the SLVT master of the same layout, which keeps its clock pin and
# every wire, before repair_design buffers what remains. In the previous
# run that buffered them instead, repair_design put 168 buffers on 93 nets.
proc slew_nets {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}
set swapped 0
scan_held {
  foreach name [slew_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(DFF|SDF)\S*_ASAP7_75t_(L|R)$} [$master getName]]} continue
      set fast [$db findMaster [regsub {_(L|R)$} [$master getName] _SL]]
      if {$fast ne "NULL" && [geometry_id $fast] == [geometry_id $master]} {
        $inst swapMaster $fast
        incr swapped
      }
    }
  }
  puts $summary "registers to SLVT: $swapped, [sta::max_slew_violation_count] slew violations left"
}
step_done "register Vt"

repair_design -slew_margin 5 -cap_margin 5
step_done "repair_design"

# SETUP BY SWAPS ON THE SPEF
# The resizer re-estimates from placement every net of a cell that it
# changes. On the top of 93a3a8c a swap at one load of a 53-load buffer's
# net made the net read about 30 ps early, and the second of two misses on
# it was left as repaired (-7.1 ps once extracted). Swaps and sizings leave
# every wire as it was until the reroute, so the SPEF is read again after
# each pass, and the pass repeats while a miss remains. The passes follow
# repair_design, since a swap ahead of it crashed in the global router's
# callback (grt::GlobalRouter::addDirtyNet).
set setup_options {-setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_pin_swap
  -skip_gate_cloning -skip_buffer_removal}
scan_held {
  for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing {*}$setup_options -skip_buffering -skip_size_down
    read_parasitics
    set worst [sta::worst_slack -max]
    puts $summary [format "setup pass %d on the SPEF: WNS %.1f ps" $pass $worst]
    if {$worst >= 0} break
  }
}
step_done "setup by swaps"

scan_held {
  repair_timing {*}$setup_options -skip_buffering -skip_size_down
  repair_timing {*}$setup_options
}
step_done "repair_timing -setup"
# The flow's repair_hold also moves the other loads of every scan hold chain
# back to its stem, which changed 38 loads of nets that no miss needed in
# the previous run, so the repair is called alone here.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 20
set_dont_use $delay_cells
step_done "repair_timing -hold"

# LEGALISATION
# Every cell that kept its master is locked, so that only new and resized
# cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
step_done "detailed_placement"

# FILL
filler_placement $fill_masters
set fill_kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fillers_before $name] &&
      [dict get $fillers_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr fill_kept
  }
}
check_placement -verbose
connect_supplies
step_done "fill"

# NETS TO REROUTE
# A net is rerouted when it is new, or when one of its pins was added,
# removed or moved, or sits on a cell whose pin or blockage geometry changed.
set reroute {}
set pins_after [dict create]
foreach net [signal_nets] {
  set name [$net getName]
  set pins [net_pins $net]
  dict set pins_after $name 1
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend reroute $net
  }
}
set removed [lmap name [dict keys $pins_before] {
  if {[dict exists $pins_after $name]} continue
  set name
}]

foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

set new 0
set resized 0
set same_pins 0
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new
    continue
  }
  incr resized
  lassign [dict get $cells_before $name] master_name location orient
  if {[geometry_id [$db findMaster $master_name]] == [geometry_id [$inst getMaster]]} {
    incr same_pins
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
puts $summary "cells: $new new, $resized resized ($same_pins with unchanged pins), $moved of those moved"
puts $summary "fill: [dict size $fillers_before] before, $fill_kept of them placed again as they were"
puts $summary "nets: [llength $reroute] to reroute, [llength $removed] removed"

set names [open $out_dir/reroute.nets w]
foreach net $reroute {
  puts $names [$net getName]
}
close $names
set names [open $out_dir/removed.nets w]
foreach name $removed {
  puts $names $name
}
close $names
set names [open $out_dir/changed.cells w]
foreach inst $changed {
  puts $names [$inst getName]
}
close $names

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
step_done "written"
close $summary
