source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# eco-01 ran an earlier version by hand on the routed slice: the timing and
# repair worked, but destroying only the touched nets' wires left the
# incremental detailed route to assign tracks for the whole design, which
# ended its first round with 504,803 violations. This version destroys every
# signal wire after the repair, keeps the incremental global route's guides,
# and routes the whole block again from them, in one pass.

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they take the values
# (ohms a cut) that sign-off's extraction uses. The parasitics are written and
# read back for each corner: timed straight from extract_parasitics in the
# same session, a driver's 14.4 fF net read as 1.5 fF, which hid the 396 slew
# misses and the 43 ps setup miss that the written SPEF shows.
proc extract_and_read {spef} {
  global platform_dir corners
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

# ROUTED-DATABASE REPAIR
# Detailed routing lengthens nets after the last repair at global route, and
# only extraction shows the slew and setup misses that follow (route-01: 343
# setup endpoints to -43 ps and 396 slew pins at SS). This stage times the
# routed database from its extracted wires, sizes and buffers where it misses,
# and routes only the nets whose pins changed or moved. Unchanged cells are
# locked while the new ones are legalized, so the rest of the layout stands.

set top_layer [expr {$level eq "slice" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5
set spef $::env(BUILD_DIR)/eco.spef

# Margins above the limits, since the new and resized cells' nets are timed
# from estimates until they are routed.
set slew_margin 15
set cap_margin 10
set setup_margin 15
set hold_margin 10
set passes 1

proc slack_line {label} {
  global corners
  set line [format "%-22s" $label]
  foreach corner $corners {
    append line [format " | %s setup %7.1f ps (TNS %9.1f) hold %6.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  return $line
}

set fill_masters [concat {*}[lmap vt {L R SL} {
  lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $name _ASAP7_75t_$vt }
}]]

proc scan_held {script} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  uplevel 1 $script
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

set summary [open $reports/eco.rpt w]

for {set pass 1} {$pass <= $passes} {incr pass} {
  extract_and_read $spef
  scan_held { puts $summary [slack_line "pass $pass before, func"] }
  puts $summary [slack_line "pass $pass before, free"]
  puts $summary "pass $pass before: [sta::max_slew_violation_count] slew violations"
  flush $summary

  # Fill and decap leave, so that new cells find room, and come back before
  # routing, since decap placed after it can break spacing to the wires.
  remove_fillers

  # Each cell's master and place, to count what the repair changed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The global route stage's reserves
  set_global_routing_layer_adjustment M2 0.25
  if {$level eq "slice"} {
    set_global_routing_layer_adjustment M3-M5 0.15
  } else {
    set_global_routing_layer_adjustment M3-M5 0.10
    set_global_routing_layer_adjustment M6-M7 0.0
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  scan_held { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal }
  repair_hold -hold_margin $hold_margin -max_buffer_percent 20

  # New and resized cells are legalized around the locked rest
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$pass.rpt

  # Every signal wire is destroyed after the incremental global route, and
  # the block routed again from the guides: the router does not keep other
  # wires (eco-01). Destroyed before it, every net counted as changed and the
  # incremental global route stopped on congestion (GRT-0232).
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr moved
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts $summary [format "pass %d: %d cells new or resized, %d new, resized or moved, %d nets rerouted" \
    $pass [llength $changed] $moved $destroyed]
  flush $summary

  filler_placement $fill_masters
  check_placement -verbose
  connect_supplies
  if {$destroyed > 0 || [llength $changed] > 0} {
    detailed_route -output_drc $reports/eco_drc_$pass.rpt -droute_end_iter 64 -verbose 1 \
      -drc_report_iter_step 10
  }
  if {[llength $changed] == 0} {
    break
  }
}

extract_and_read $spef
scan_held { puts $summary [slack_line "after, func"] }
puts $summary [slack_line "after, free"]
puts $summary "after: [sta::max_slew_violation_count] slew violations"
close $summary

check_antennas -report_file $reports/antennas_eco.rpt

write_db $::env(STAGE_OUT)
