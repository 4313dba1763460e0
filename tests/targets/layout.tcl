set level $::env(TARGET_LEVEL)

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failed 0
set checked 0

proc report {passed key figure} {
  global failed checked
  incr checked
  if {$passed} {
    puts "PASS $key $figure"
  } else {
    puts "FAIL $key $figure"
    incr failed
  }
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# Fill and decap, which are added after routing
proc filler {master} {
  expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILL|DECAP)} [$master getName]]}
}

proc physical_only {master} {
  expr {[filler $master] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}
}

proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return $area
}

set macros {}
set logic {}
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[filler $master]} {
    continue
  }
  incr instance_count
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![physical_only $master]} {
    lappend logic $inst
  }
}

# SLVT SHARE
set slvt 0
foreach inst $logic {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [percent $slvt [llength $logic]]
report [expr {[llength $logic] > 0 && $share <= 35.0}] slvt_share_$level \
  [format "%.1f%% (%d of %d logic cells, at most 35%%)" $share $slvt [llength $logic]]

# SPARES
# The spare stage names every cell spare_gN_<master>. A group holds one cell
# of each kind below, the scan flop among them. Taps count as instances, as
# they did when the spares were added, and fill and decap do not.
set kinds {NAND2x NOR2x INVx AOI22x OAI22x XOR2x BUFx TIEHIx TIELOx SDF}
set groups {}
foreach inst $logic {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set spare_count 0
set incomplete {}
dict for {group members} $groups {
  incr spare_count [llength $members]
  foreach kind $kinds {
    set found 0
    foreach inst $members {
      if {[string match $kind* [[$inst getMaster] getName]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend incomplete "spare_g$group lacks [string trimright $kind x]"
    }
  }
}
set share [percent $spare_count $instance_count]
set figure [format "%.2f%% (%d cells in %d groups, of %d instances, at least 3%%)" \
  $share $spare_count [dict size $groups] $instance_count]
if {[llength $incomplete] > 0} {
  append figure ", [llength $incomplete] kinds missing: [join [lrange $incomplete 0 2] {, }]"
}
report [expr {$spare_count > 0 && $share >= 3.0 && [llength $incomplete] == 0}] spares_$level $figure

# SPARE DISTANCE
# Points every 1 um along the middle of every row, each measured to the
# bounding box of the nearest group
set boxes {}
dict for {group members} $groups {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}
set step $dbu
set worst 0.0
set worst_point {}
set point_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    incr point_count
    set nearest Inf
    foreach group_box $boxes {
      lassign $group_box x0 y0 x1 y1
      set dx [expr {max(0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0, $y0 - $y, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
set worst_um [expr {$worst / $dbu}]
if {[llength $boxes] == 0 || $point_count == 0} {
  report 0 spare_distance_$level "not measured ([llength $boxes] groups, $point_count row points)"
} else {
  lassign $worst_point x y
  report [expr {$worst_um <= 20.0}] spare_distance_$level \
    [format "%.1f um (farthest of %d row points, at %.1f %.1f um, at most 20 um)" \
      $worst_um $point_count [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# UTILIZATION AT START
# Standard cells over the rows, which the floorplan cut around the banks and
# their halos. The start figure is taken on the floorplan, where the cells
# are those of the synthesized netlist. Later figures count taps as well.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![filler $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

if {$level eq "slice"} {
  set floorplan_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $floorplan_db $::env(FLOORPLAN_DB)} message]} {
    report 0 utilization_start_slice "not measured ($message)"
  } else {
    set floorplan [[$floorplan_db getChip] getBlock]
    set placed_count 0
    foreach inst [$floorplan getInsts] {
      if {[$inst isPlaced]} {
        incr placed_count
      }
    }
    set start [percent [cell_area $floorplan] [row_area $floorplan]]
    set final [percent [cell_area $block] [row_area $block]]
    set figure [format "%.1f%% at floorplan, %.1f%% at %s (start within 53%% to 55%%)" \
      $start $final [file rootname [file tail $::env(TARGET_DB)]]]
    if {$placed_count > [llength [$floorplan getInsts]] / 2} {
      report 0 utilization_start_slice "$figure, but $::env(FLOORPLAN_DB) is already placed"
    } else {
      report [expr {abs($start - 54.0) <= 1.0}] utilization_start_slice $figure
    }
  }
}

# CHANNELS AND OUTLINE
if {$level eq "top"} {
  set slices [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "cge_slice"} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  if {[llength $slices] != 4} {
    report 0 channel_width_top "not measured ([llength $slices] slices, not 4)"
  } else {
    set widths {}
    foreach {west east} {0 1 2 3} {
      set gap [expr {[[[lindex $slices $east 0] getBBox] xMin] - [[[lindex $slices $west 0] getBBox] xMax]}]
      lappend widths [expr {double($gap) / $dbu}]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    report [expr {$widest <= 10.0}] channel_width_top \
      [format "%.2f um (slices 0 to 1 %.2f um, 2 to 3 %.2f um, at most 10 um)" $widest {*}$widths]
  }

  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set ratio [expr {$width / $height}]
  report [expr {$ratio >= 4.5 && $ratio <= 5.5}] outline_ratio \
    [format "%.2f (%.2f x %.2f um, within 4.5 to 5.5)" $ratio $width $height]
}

# ROUTING LAYERS
# Every wire and via of every signal and clock net, decoded shape by shape,
# and any special wire that such a net has
set top_layer [dict get {slice M5 top M7} $level]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set highest 0
set routed 0
set above {}
set decoder [odb::dbWireDecoder]

proc level_of {layer} {
  expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_highest 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set net_highest [expr {max($net_highest, [level_of [$decoder getLayer]])}]
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set net_highest [expr {max($net_highest, [level_of [[$decoder getTechVia] getTopLayer]])}]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set net_highest [expr {max($net_highest, [level_of [[$decoder getVia] getTopLayer]])}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set net_highest [expr {max($net_highest, [level_of [$via getTopLayer]])}]
      } else {
        set net_highest [expr {max($net_highest, [level_of [$box getTechLayer]])}]
      }
    }
  }
  if {$wire ne "NULL" || [llength [$net getSWires]] > 0} {
    incr routed
  }
  set highest [expr {max($highest, $net_highest)}]
  if {$net_highest > $limit} {
    lappend above [$net getName]
  }
}
if {$routed == 0} {
  report 0 routing_layers_$level "not measured (no signal net is routed)"
} else {
  set highest_name [[$tech findRoutingLayer $highest] getName]
  set figure "$highest_name (highest signal layer of $routed routed nets, at most $top_layer)"
  if {[llength $above] > 0} {
    append figure ", [llength $above] nets above it: [join [lrange $above 0 2] {, }]"
  }
  report [expr {$highest <= $limit}] routing_layers_$level $figure
}

puts "checked $checked targets, $failed failed"
exit [expr {$failed > 0}]
