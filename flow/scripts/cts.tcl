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
proc sink_groups {sinks {most 48} {reach_um 20.0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {round($reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $sinks] <= $most && $width <= $reach && $height <= $reach} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $most $reach_um] \
    [sink_groups [lrange $sorted $half end] $most $reach_um]
}

# A facing root drives its registers directly, with no tree of its own
# (FACING ROOTS DRIVE THEIR REGISTERS below): in cts-05 the builder put two levels of
# buffers below roots of 2 to 18 registers, which added 40 to 60 ps that
# differed from root to root by 30 ps. So facing groups are smaller, and a
# facing gate copy is an ICGx5.
set facing_most 24
set facing_reach 15.0

# FACING REGISTERS
# The top's registers that a slice's functional output reaches, or that
# reach a slice's functional input, keyed by cell name, with the slices they
# face. They get clock leaves of their own (below), so that each slice's
# facing registers can be brought to one arrival.
proc functional_pins {instance} {
  set block [ord::get_db_block]
  set pins {}
  foreach mterm [[[$block findInst $instance] getMaster] getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || [regexp {^(scan_\w+|core_clk)(\[|$)} $name]} {
      continue
    }
    lappend pins [list [$mterm getIoType] $instance/$name]
  }
  return $pins
}

proc facing_registers {} {
  set facing [dict create]
  foreach index {0 1 2 3} {
    set outputs {}
    set inputs {}
    foreach pin [functional_pins u_slice$index] {
      lassign $pin direction name
      if {$direction eq "OUTPUT"} {
        lappend outputs [get_pins $name]
      } elseif {$direction eq "INPUT"} {
        lappend inputs [get_pins $name]
      }
    }
    # By the database's names, which escape the brackets that the timer's
    # names do not
    set found {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      lappend found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[$pin is_top_level_port]} {
        continue
      }
      lappend found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    foreach cell [lsort -unique $found] {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        error "facing register $cell not found in the database"
      }
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      dict lappend facing $cell $index
    }
  }
  return $facing
}

# The slices a clock pin's register faces ("" for none), as a group key
proc facing_key {iterm} {
  global facing
  set cell [[$iterm getInst] getName]
  if {[dict exists $facing $cell]} {
    return [join [dict get $facing $cell] ""]
  }
  return ""
}

set facing [dict create]
if {$level eq "top"} {
  set facing [facing_registers]
  puts "facing registers: [dict size $facing]"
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
# A gate's facing registers are split from its others first, by the slices
# they face, so that no copy clocks both kinds.
set facing_roots {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set by_key [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend by_key [facing_key $iterm] [list $iterm $x $y]
    }
  }
  set groups {}
  set keys {}
  dict for {key sinks} $by_key {
    set bounds [expr {$key eq "" ? {48 20.0} : [list $facing_most $facing_reach]}]
    foreach group [sink_groups $sinks {*}$bounds] {
      lappend groups $group
      lappend keys $key
    }
  }
  if {[llength $groups] == 0 || ([llength $groups] == 1 && [llength [lindex $groups 0]] < 2 && [lindex $keys 0] eq "")} {
    continue
  }
  set index 0
  foreach group $groups key $keys {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      if {$key ne ""} {
        $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
        lappend facing_roots [list $gate CLK $key]
      }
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
      if {$key ne ""} {
        $clone swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
        lappend facing_roots [list $clone CLK $key]
      }
    }
    incr index
  }
}
puts "clock gates: [llength $gates], clones added: $clones"

# FACING LEAVES
# The facing registers on no gate are taken off the root net in groups of
# at most 48 within 20 um, by the slices they face, each group behind a
# buffer of its own at its centre. With the gate copies above, every facing
# register then hangs below a root that clocks facing registers only, and
# all of these roots are sinks of the register tree, one level down. After
# the build, delay cells at their inputs bring them to one arrival, and each
# slice's pin is set against it (SLICE CLOCK TRUNK).
if {$level eq "top"} {
  set root_net [[$block findBTerm core_clk] getNet]
  set by_key [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set key [facing_key $iterm]
    if {$key eq ""} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend by_key $key [list $iterm $x $y]
  }
  set facing_buffers 0
  dict for {key sinks} $by_key {
    foreach group [sink_groups $sinks $facing_most $facing_reach] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set name clock_facing_${key}_$facing_buffers
      set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
      set net [odb::dbNet_create $block clock_facing_net_${key}_$facing_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend facing_roots [list $buffer A $key]
      incr facing_buffers
    }
  }
  puts "facing roots: [llength $facing_roots], of which $facing_buffers buffers on ungated registers"
}

# CLOCK TREE
# The platform's clock wire estimate is 51 ohm/um, but the tree runs on M4
# and above, and M5 has 19.
set clock_layers [expr {$level eq "slice" ? "M4-M5" : "M4-M7"}]
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# FACING ROOTS DRIVE THEIR REGISTERS
# This OpenROAD has no -skip_nets, and -clk_nets leaves gated branches
# unbalanced, so the builder's buffers below each facing root are taken out
# after the build and the root drives its registers itself.
set flattened 0
foreach root $facing_roots {
  lassign $root inst pin key
  set top_net [[$inst findITerm [expr {$pin eq "CLK" ? "GCLK" : "Y"}]] getNet]
  set frontier [list $top_net]
  set registers {}
  set buffers {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$sink getMaster] getName]]} {
          lappend buffers $sink
          lappend next [[$sink findITerm Y] getNet]
        } else {
          lappend registers $iterm
        }
      }
    }
    set frontier $next
  }
  foreach iterm $registers {
    if {[$iterm getNet] ne $top_net} {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  set nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
    incr flattened
  }
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "facing roots: $flattened tree buffers below them taken out"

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

  # FACING ROOTS TO ONE ARRIVAL
  # Each facing root's registers, and the middle of their late arrivals at
  # SS. The roots that come early of the latest get BUFx2 cells at their
  # clock input, one a round (about 24 ps at SS each before a facing buffer,
  # cts-05), while more than half of that early, so that all of them end
  # within about 12 ps of it. The routed database's clock offset stage
  # brings them closer by swapping the roots' and delay cells' Vt.
  proc subtree_clock_pins {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
      set next {}
      foreach n $frontier {
        foreach iterm [$n getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[regexp {^(DFF|SDF)} $master]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      set frontier $next
    }
    return $pins
  }

  # With both corners loaded, the late arrival is the slow corner's, as the
  # slice pins' are read here; the early one would be the fast corner's.
  proc mid_arrival {pin_name} {
    set late [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $late] || abs($late) == Inf} {
      return ""
    }
    return $late
  }

  proc root_output_net {root} {
    lassign $root inst pin key
    set out [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
    [$inst findITerm $out] getNet
  }

  # A root's arrival is the middle of its registers' range
  proc facing_arrivals {} {
    global facing_roots
    set result {}
    foreach root $facing_roots {
      set times {}
      foreach pin [subtree_clock_pins [root_output_net $root]] {
        set t [mid_arrival $pin]
        if {$t ne ""} {
          lappend times $t
        }
      }
      if {[llength $times] == 0} {
        lappend result ""
      } else {
        lappend result [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      }
    }
    return $result
  }

  proc facing_mean {} {
    global facing_roots
    set total 0.0
    set count 0
    foreach root $facing_roots {
      foreach pin [subtree_clock_pins [root_output_net $root]] {
        set t [mid_arrival $pin]
        if {$t ne ""} {
          set total [expr {$total + $t}]
          incr count
        }
      }
    }
    expr {$count > 0 ? $total / $count : ""}
  }

  set arrivals [facing_arrivals]
  set known [lsearch -all -inline -not $arrivals ""]
  set facing_target [tcl::mathfunc::max {*}$known]
  puts [format "facing roots before: %.1f to %.1f ps over %d roots" \
    [tcl::mathfunc::min {*}$known] $facing_target [llength $known]]
  set facing_delays 0
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    foreach root $facing_roots time $arrivals {
      if {$time eq "" || $facing_target - $time <= 12.0} continue
      lassign $root inst pin key
      set iterm [$inst findITerm $pin]
      lassign [$inst getLocation] x y
      insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins [$inst getName]/$pin] \
        -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_facing_delay -net_name clock_facing_delay_net
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    incr facing_delays $inserted
    # The delay cells go in at their roots' place; legalized, they stand
    # up to 15 um apart and their wires add 10 to 25 ps each (route-13's
    # clock_facing_3_35, 465.9 ps against a median of 379.8 ps). Each
    # round is therefore judged on legal places.
    detailed_placement -max_displacement {60 30}
    estimate_parasitics -placement
    set arrivals [facing_arrivals]
  }
  set known [lsearch -all -inline -not $arrivals ""]
  puts [format "facing roots after %d delay cells: %.1f to %.1f ps over %d roots" \
    $facing_delays [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known] [llength $known]]

  # Finer steps: each root and its delay cells take the Vt twins whose
  # measured shifts bring the root nearest the target.
  set summary stdout
  set clock_slew_ss 75.0
  set swaps {}
  source [file join [file dirname [info script]] vt_tune.tcl]
  proc root_middle {root} {
    set times {}
    foreach pin [subtree_clock_pins [root_output_net $root]] {
      set t [mid_arrival $pin]
      if {$t ne ""} {
        lappend times $t
      }
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }
  foreach root $facing_roots time $arrivals {
    if {$time eq ""} continue
    lassign $root inst pin key
    set chain [list [$inst getName]]
    set driver [net_driver [[$inst findITerm $pin] getNet]]
    while {$driver ne "NULL" && [string match clock_facing_delay* [[$driver getInst] getName]]} {
      lappend chain [[$driver getInst] getName]
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set options [measured_choices $chain [list root_middle $root]]
    lassign [nearest_set $options [expr {$facing_target - $time}]] picks count total
    apply_set $picks facing
  }
  # replace_cell leaves the estimated parasitics stale for insert_buffer
  estimate_parasitics -placement
  set arrivals [facing_arrivals]
  set known [lsearch -all -inline -not $arrivals ""]
  puts [format "facing roots after %d Vt swaps: %.1f to %.1f ps over %d roots" \
    [llength $swaps] [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known] [llength $known]]

  # SLICE PINS AGAINST THE FACING REGISTERS
  # Each slice's port registers, at its pin's arrival plus the view's
  # insertion, are brought to the facing registers' mean: a slice more than
  # half a delay buffer (about 27 ps at SS) early gets one more at its pin;
  # if any slice is that late, the register tree's root gets a buffer, which
  # moves every top register, the facing ones with them.
  #
  # Extracted after the route, the facing registers come about 40 ps earlier
  # than in this estimate and the slice pins only 15 to 25 ps, so each
  # slice's port registers ended 18 to 37 ps later against its facing
  # registers than here, 28 ps on average over route-14's slices 0 to 2 and
  # the four of cts-07's first trial. Each slice is aimed that much early.
  set trunk_lead 28.0
  for {set round 0} {$round < 16} {incr round} {
    set times [slice_arrivals]
    set target [facing_mean]
    set early {}
    set late {}
    dict for {slice time} $times {
      set lag [expr {$target - ($time + $insertion) - $trunk_lead}]
      if {$lag > 13.0} {
        lappend early $slice
      } elseif {$lag < -13.0} {
        lappend late $slice
      }
    }
    puts [format "round %d: slice pins %s, insertion %.1f ps, facing registers %.1f ps" \
      $round $times $insertion $target]
    if {[llength $early] == 0 && [llength $late] == 0} {
      break
    }
    if {[llength $late] > 0} {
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
      continue
    }
    foreach slice $early {
      delay_pin $slice 1
    }
  }
  puts [format "slice clock trunk: pins %s, slice insertion %.1f ps, facing registers %.1f ps, top registers %.1f ps" \
    [slice_arrivals] $insertion [facing_mean] [mean_register_arrival]]
}

# CLOCK CELLS HELD IN PLACE
# The tree's arrivals are set on legal places from here on: its buffers,
# gates and delay cells are legalized once more and then held FIRM, so that
# the repairs' legalizations (here and at global route, up to 60 um) move
# only data cells. In route-13 they moved the facing roots' delay cells
# apart after their arrivals had been equalized.
if {$level eq "top"} {
  detailed_placement -max_displacement {60 30}
  set held_clock 0
  set frontier [list [[$block findBTerm core_clk] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set out Y
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set out GCLK
        } else {
          continue
        }
        if {![$inst isFixed]} {
          $inst setPlacementStatus FIRM
          incr held_clock
        }
        set out_net [[$inst findITerm $out] getNet]
        if {$out_net ne "NULL"} {
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  puts "clock cells held FIRM: $held_clock"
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
source [file join [file dirname [info script]] net_names.tcl]
check_net_names $block

write_db $::env(STAGE_OUT)
