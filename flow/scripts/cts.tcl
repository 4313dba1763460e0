source [file join [file dirname [info script]] open.tcl]

# MEMORY CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers, which costs hold buffers on every memory input.
# Their clock pins leave the net for the build and go on the nearest leaf of
# the register tree after it.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins held off the tree: [llength $memory_pins]"

# SLICE CLOCK PINS
# The slices would join the macro tree too, with the register tree delayed to
# their internal insertion and the clock gates left early. Their pins are
# fed by a trunk of their own after the build instead.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cge_slice"} {
    set iterm [$inst findITerm core_clk]
    lappend slice_pins $iterm
    $iterm disconnect
  }
}

# SPARE FLOPS
# A dont_touch flop stops the tree builder, so the spares are released for
# the build. Their clock pins are tied low and stay off the tree.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# CLOCK GATE SPLITTING
# A gate that feeds a wide bus got a tree of three levels of its own behind
# it, so its registers came out 30 to 50 ps after the ungated ones, and the
# fabric inputs that they capture needed hold buffers for it (route-03). Each
# gate with more than 48 registers, or with registers further than 20 um
# apart, is cloned: its registers are cut in halves across the longer side of
# their box until each group meets both bounds, and each group gets its own
# copy of the gate at its centre, on the same clock, enable and test enable.
#
# The top only. In the slice (route-04) the same rule made 143 copies, most
# of the queue entries' gates, each with a tree of two BUFx12f of its own
# (one copy drove a single register through both), and all 12 markers left
# by its detailed route lay on M3 beside the grid's via stacks where three
# such gates and their buffers stood within a micron. route-03's slice,
# without copies, routed clean.
proc sink_groups {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $sinks] <= 48 && $width <= $reach && $height <= $reach} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
if {$level ne "top"} {
  set gates {}
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set groups [sink_groups $sinks]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
puts "clock gates: [llength $gates], clones added: $clones"

# CLOCK TREE
# The platform's clock wire estimate is 51 ohm/um, but the tree runs on M4
# and above, and M5 has 19.
set clock_layers [expr {$level eq "slice" ? "M4-M5" : "M4-M7"}]
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

foreach inst $held {
  $inst setDoNotTouch 1
}

# MEMORY CLOCK LEAVES
# Leaf nets are found from each clock root through the tree's buffers only,
# so that no memory lands behind a clock gate.
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set frontier [list [$block findNet $root_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

set leaves_by_root {}
set memory_copies 0
foreach entry $memory_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_nets $root_name]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves_by_root $root_name] {
    lassign [driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [[$iterm getInst] getName]"
  }
  # At the top each memory clock pin gets a copy of its leaf's driver, on the
  # leaf driver's input and beside it, so that it keeps the leaf's depth. On
  # the leaf itself (route-06) the register files' pins, 25 fF each and two
  # to four to a leaf, took its slew to 120 ps at TT against 60. The slice's
  # leaves carry one SRAM clock pin each and met the limit, so the slice is
  # left as it was.
  set leaf_driver ""
  foreach driver_iterm [$best getITerms] {
    if {[$driver_iterm isOutputSignal]} {
      set leaf_driver [$driver_iterm getInst]
    }
  }
  if {$level eq "top" && $leaf_driver ne "" && [regexp {^(BUF|INV)} [[$leaf_driver getMaster] getName]]} {
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] clock_memory_buffer_$memory_copies]
    set copy_net [odb::dbNet_create $block clock_memory_net_$memory_copies]
    incr memory_copies
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    lassign [$leaf_driver getLocation] copy_x copy_y
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    $iterm connect $copy_net
    puts [format "%s/%s on %s, a copy (%s) of %s, the driver of %s %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$copy_net getName] [[$leaf_driver getMaster] getName] \
      [$leaf_driver getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    continue
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# SLICE CLOCK TRUNK
# Each slice pin gets a buffer beside it, fed by a buffer at the clock port,
# so that the four pins see about the same latency. The slices' registers
# then lag their pins by the insertion delay in their timing views, and the
# top's registers are matched to them: the nearer slices get delay buffers
# up to the latest pin, and then either the pins or the register tree's root
# get delay buffers until a slice's registers meet the top's mean.
proc place_buffer {name master_name net_in net_out x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  return $inst
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name] || [string match spare_g* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) == Inf} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$total / $count}
}

proc pin_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

if {$level eq "top"} {
  set port_net [[$block findBTerm core_clk] getNet]
  lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
  foreach iterm $slice_pins {
    set slice [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set trunk_net [odb::dbNet_create $block clock_trunk_$slice]
    set pin_net [odb::dbNet_create $block clock_pin_$slice]
    $trunk_net setSigType CLOCK
    $pin_net setSigType CLOCK
    place_buffer clock_trunk_root_$slice BUFx16f_ASAP7_75t_L $port_net $trunk_net $port_x [expr {$port_y - round(3.0 * $dbu)}]

    # Repeaters every 80 um along the path down from the port and across to
    # the pin. One that falls on a slice is legalized to the nearest rows.
    set drop [expr {abs($port_y - $pin_y)}]
    set length [expr {$drop + abs($port_x - $pin_x)}]
    set step [expr {round(80.0 * $dbu)}]
    set index 0
    for {set distance $step} {$distance < $length - $step / 4} {incr distance $step} {
      if {$distance <= $drop} {
        set x $port_x
        set y [expr {$port_y - $distance}]
      } else {
        set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($distance - $drop)}]
        set y $pin_y
      }
      set next_net [odb::dbNet_create $block clock_trunk_${slice}_$index]
      $next_net setSigType CLOCK
      place_buffer clock_trunk_repeater_${slice}_$index BUFx12f_ASAP7_75t_L $trunk_net $next_net $x $y
      set trunk_net $next_net
      incr index
    }
    place_buffer clock_trunk_pin_$slice BUFx12f_ASAP7_75t_L $trunk_net $pin_net $pin_x $pin_y
    $iterm connect $pin_net
  }

  # The core_clk tree reaches from the time base in the west strip to the
  # centre, and the builder can put a buffer over a slice, more than the
  # default 500 sites from a free row.
  detailed_placement -max_displacement {2000 100}
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $rc_file
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  # Insertion delay of the slice's port registers, which sit at the late end
  # of its tree: extracted, they lag the slice pin by 217 to 236 ps at SS,
  # against 151 to 230 ps for the view's shortest and longest paths. Taken
  # midway, the top's registers were left 40 ps early of them.
  set view [open $::env(SLICE_DIR)/cge_slice_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} \
      $text -> shortest longest]} {
    error "no clock tree paths in the slice's slow view"
  }
  set insertion $longest

  proc delay_pin {slice count} {
    set x [lindex [[[ord::get_db_block] findInst clock_trunk_pin_$slice] getLocation] 0]
    set y [lindex [[[ord::get_db_block] findInst clock_trunk_pin_$slice] getLocation] 1]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set net [[[[ord::get_db_block] findInst clock_trunk_pin_$slice] findITerm A] getNet]
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins clock_trunk_pin_$slice/A] \
        -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$slice -net_name clock_delay_net_$slice
    }
    estimate_parasitics -placement
  }

  proc slice_arrivals {} {
    global slice_pins
    set times {}
    foreach iterm $slice_pins {
      set slice [[$iterm getInst] getName]
      dict set times $slice [pin_arrival $slice/core_clk]
    }
    return $times
  }

  # Nearer slices up to the latest pin, a delay buffer (about 27 ps at SS)
  # at a time, to within half a buffer
  set target [tcl::mathfunc::max {*}[dict values [slice_arrivals]]]
  for {set round 0} {$round < 12} {incr round} {
    set early {}
    dict for {slice time} [slice_arrivals] {
      if {$time < $target - 13.0} {
        lappend early $slice
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach slice $early {
      delay_pin $slice 1
    }
  }

  # Slices' registers against the top's
  for {set round 0} {$round < 16} {incr round} {
    set times [slice_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set registers [mean_register_arrival]
    set lag [expr {$registers - ($latest + $insertion)}]
    puts [format "round %d: slice pins up to %.1f ps, slice registers %.1f ps, top registers %.1f ps" \
      $round $latest [expr {$latest + $insertion}] $registers]
    if {abs($lag) <= 13.0} {
      break
    }
    if {$lag > 0} {
      dict for {slice time} $times {
        delay_pin $slice 1
      }
    } else {
      set roots {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_trunk_root_* [[$iterm getInst] getName]]} {
          lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [[$block findBTerm core_clk] getFirstPinLocation] found x y
      insert_buffer -net [get_nets [$port_net getName]] -load_pins $roots -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]] \
        -buffer_name clock_root_delay -net_name clock_root_net
      set port_net [[$block findBTerm core_clk] getNet]
      estimate_parasitics -placement
    }
  }
  puts [format "slice clock trunk: pins %s, slice insertion %.1f ps, top registers %.1f ps" \
    [slice_arrivals] $insertion [mean_register_arrival]]
}

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which the built
# tree has now moved.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

# SETUP REPAIR
# As at placement, scan_en and scan_mode are held low while setup is repaired.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]

# HOLD REPAIR
# Both modes at once, with the scan ports free, so that shift paths are
# repaired too. The margin covers flat timing's worse hold inside a block.
# A repair that runs out of buffers (RSZ-0060) leaves its misses to the
# routed timing rather than ending the run.
#
# Hold repair may not leave a path with less than 40 ps of setup slack. In
# route-04 the slice's worst setup path (-45.4 ps after extraction, +5.8 ps at
# global route) began with an HB4 delay cell of 142 ps that the global-route
# repair had put on a register output shared by the path and a memory's write
# data, whose 50 ps hold time was the only need; extraction then read that
# cone's long wires 51 ps slower than the estimate. With the margin the cell
# has to go on the memory's branch, which has the slack.
set hold_setup_margin 40
if {[catch {repair_hold -hold_margin 10 -setup_margin $hold_setup_margin -max_buffer_percent 60} message]} {
  puts "hold repair stopped: $message"
}


# The top's four thousand hold buffers crowd the centre, and some travel
# further than the slice's.
set displacement [expr {$level eq "top" ? {60 30} : {20 10}}]
detailed_placement -max_displacement $displacement
check_placement -verbose
connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
