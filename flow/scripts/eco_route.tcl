# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "slice"} {
  read_lef $platform_dir/lef/fakeram7_128x64.lef
} else {
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $::env(SLICE_DIR)/cge_slice.lef
}
set_thread_count $::env(NUM_CORES)

# DESIGN
# The held nets are made special in a session read from DEF, as sign-off's
# closing notes advise: made so in a database read from .odb, the router
# was reported to crash.
read_def $::env(ROUTE_DEF)
source [file join [file dirname [info script]] eco_wires.tcl]
set block [ord::get_db_block]
set out_dir $::env(BUILD_DIR)
set round $::env(ROUTE_ROUND)
set reports $out_dir/reports
file mkdir $reports

set summary [open $reports/eco_route_$round.rpt w]
set step_start [clock milliseconds]
proc step_done {label} {
  global summary step_start
  set now [clock milliseconds]
  puts $summary [format "time %-26s %8.1f s" $label [expr {($now - $step_start) / 1000.0}]]
  flush $summary
  set step_start $now
}

# Nets that earlier rounds routed clean are held with those wires
set kept [dict create]
if {$round > 1} {
  set channel [open $::env(ROUTE_KEEP)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
    }
    dict append kept $name $line\n
  }
  close $channel
  read_wires $::env(ROUTE_KEEP) replaced
}

set reroute [dict create]
set names [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $names]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of $::env(ROUTE_NETS) is not in the design"
  }
  dict set reroute $name $net
}
close $names

# HELD NETS
# Every signal net outside the list becomes special, with each segment, via
# and patch of its wire as a special wire of the same shape. Both routers
# then take it as fixed, and route only the listed nets.
proc hold_net {net} {
  global tracks
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    lassign $shape kind object
    if {$kind in {segment patch}} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
      if {$kind eq "segment"} {
        lappend tracks [lrange $shape 1 5]
      }
    } else {
      odb::dbSBox_create $swire $object {*}[lrange $shape 2 3] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}

set tracks {}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $reroute [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts $summary "round $round: [dict size $reroute] nets to route, [dict size $kept] kept from earlier rounds,\
  $held held with $held_shapes shapes"
step_done "nets held"

# GLOBAL ROUTE
# The layers and reserves of the global route stage
set top_layer [expr {$level eq "slice" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.25
if {$level eq "slice"} {
  set_global_routing_layer_adjustment M3-M5 0.15
} else {
  set_global_routing_layer_adjustment M3-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.0
}
# The global router counts no special signal wire against its capacity, so
# each held segment is also a blockage while it runs. Without them its guides
# ran through full tracks, and the first round of the detailed route ended
# with 23,648 violations, 13,283 of them against held nets.
set blockages [lmap track $tracks { odb::dbObstruction_create $block {*}$track }]
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco_$round.rpt \
  -allow_congestion -verbose
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
step_done "global_route"

# DETAILED ROUTE
# A held wire cannot give way, so a round ends after ROUTE_ITERATIONS. The
# nets in its remaining violations, held or routed, are routed again in the
# next round, and every other net routed in this one is then held.
set markers $reports/eco_route_drc_$round.rpt

# Held shapes near the guides, as obstructions (eco_wires.tcl). Without them
# the top's repair on route-17 passed its route clean and the splice brought
# four Corner Spacing markers on M2 to M4 against held nets.
set copies {}
if {[info exists ::env(HELD_COPIES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(2.0 * $dbu)}]
  set margin [expr {round(1.0 * $dbu)}]
  set die [$block getDieArea]
  set bins [dict create]
  dict for {name net} $reroute {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "eco_route: net $name has no global route guide"
    }
    foreach guide $guides {
      set box [$guide getBox]
      for {set i [expr {([$box xMin] - $margin - [$die xMin]) / $step}]} {$i <= ([$box xMax] + $margin - [$die xMin]) / $step} {incr i} {
        for {set j [expr {([$box yMin] - $margin - [$die yMin]) / $step}]} {$j <= ([$box yMax] + $margin - [$die yMin]) / $step} {incr j} {
          dict set bins [list $i $j] 1
        }
      }
    }
  }
  set copies [held_copies_in $bins $step 0]
  puts $summary "held shapes copied as obstructions: [llength $copies] in [dict size $bins] bins of 2 um"
  step_done "held shapes copied"
}

detailed_route -output_drc $markers -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
step_done "detailed_route"
if {[info exists ::env(HELD_COPIES)]} {
  foreach copy $copies {
    odb::dbObstruction_destroy $copy
  }
  puts $summary "held nets at markers against obstructions: [obstruction_owners $markers]"
}

set blocking [dict create]
set report [open $markers]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  # Split as text: names keep their escaped brackets
  foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name of $markers is not in the design"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set blocking $name 1
    }
  }
}
close $report
if {$violations > 0 && [dict size $blocking] == 0} {
  close $summary
  error "eco_route: $violations violations remain, and none names a signal net to route again"
}
puts $summary "router violations: $violations, on [dict size $blocking] signal nets"

# WIRES OUT
# The clean wires of this round and the kept ones of earlier rounds
set out [open $out_dir/route_$round.wires w]
set routed [open $out_dir/route_$round.routed w]
dict for {name text} $kept {
  if {![dict exists $reroute $name] && ![dict exists $blocking $name]} {
    puts -nonewline $out $text
    puts $routed $name
  }
}
dict for {name net} $reroute {
  if {![dict exists $blocking $name]} {
    write_wire $out $net
    puts $routed $name
  }
}
close $routed
set next [open $out_dir/route_$round.next w]
dict for {name _} $blocking {
  puts $next $name
}
close $next
close $out
step_done "wires written"
close $summary
