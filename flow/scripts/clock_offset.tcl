# SLICE CLOCK OFFSETS ON THE ROUTED DATABASE
# The clock tree stage sets each slice's pin against the top's facing
# registers on the placement estimate, in steps of a delay buffer (about
# 27 ps at SS), and the estimate reads the slices about 20 ps early against
# extraction, with up to 10 ps more from slice to slice (cts-04). Here each
# slice's offset is set on the extracted routed database: the buffers of the
# slice's own clock trunk (its root at the clock port, repeaters, delay
# buffers and pin buffer) are swapped between their LVT, RVT and SLVT twins,
# which share outline, pins and routing-layer blockages, so that no wire,
# cell or pin moves. Three sessions, one corner each:
#   OFFSET_STEP=slice (CORNER=slow, on the slice's final database and SPEF)
#                     the slice's port registers, as arrivals after its clock
#                     pin, midway between early and late;
#   OFFSET_STEP=find  (CORNER=slow, the top) reads slew_repair.spef; first
#                     brings the facing registers' roots (the buffers and
#                     gate copies that clock them, with their delay cells)
#                     to the median of their arrivals, then measures each
#                     slice's facing registers and pin and finds the shift of
#                     the pin that centres the slice's port registers on its
#                     facing registers. For each root or trunk it measures
#                     what each twin of each cell gives, and picks the set of
#                     swaps whose sum comes nearest; writes clock_offset.swaps;
#   OFFSET_STEP=apply (CORNER=fast) makes the swaps, takes back a slice's
#                     swaps if any path through its pins is left with less
#                     than OFFSET_HOLD_PS of hold, and writes the stage with
#                     a DEF before and after for the wire comparison.
# The slice and find steps time the functional mode, as make targets does
if {$::env(OFFSET_STEP) in {slice find}} {
  set ::env(SIGNOFF_MODE) func
  set ::env(SCAN_HOLD) 0
}
source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set step $::env(OFFSET_STEP)
set ports_file $::env(BUILD_DIR)/clock_offset_slice_ports.txt
set list_file $::env(BUILD_DIR)/clock_offset.swaps
set clock_slew_ss 75.0
set hold_margin 10.0
if {[info exists ::env(OFFSET_HOLD_PS)]} {
  set hold_margin $::env(OFFSET_HOLD_PS)
}
set_propagated_clock [all_clocks]

# A register's arrival midway between early and late, from the clock port
proc arrival {pin} {
  if {[llength [$pin vertices]] == 0} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] ||
      abs($late) == Inf || abs($early) == Inf} {
    return ""
  }
  expr {($late + $early) / 2}
}

proc functional {pins} {
  lmap pin $pins {
    if {[regexp {(^|/)(scan_\w+|core_clk)(\[|$)} [get_full_name $pin]]} continue
    set pin
  }
}

# The registers that the inputs reach or that reach the outputs
proc port_register_cells {inputs outputs} {
  set found {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lsort -unique $found
}

proc register_arrivals {cells root} {
  set times {}
  foreach cell $cells {
    if {[string match spare_g* $cell] || ![regexp {^(DFF|SDF)} [get_property [get_cells $cell] ref_name]]} continue
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq ""} continue
    set t [arrival $pin]
    if {$t ne ""} {
      lappend times [expr {$t - $root}]
    }
  }
  return $times
}

# The routed database's parasitics, from the slew repair stage's extraction
# (no wire changed since). OFFSET_PARASITICS=placement estimates them from
# placement instead, for a trial on an unrouted database only.
proc read_offset_parasitics {} {
  if {[info exists ::env(OFFSET_PARASITICS)] && $::env(OFFSET_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(BUILD_DIR)/slew_repair.spef
  }
}

proc pin_now {pin} {
  global root
  expr {[arrival $pin] - $root}
}

proc range_of {times} {
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set summary [open $reports/clock_offset_$step.rpt w]

if {$step eq "slice"} {
  read_spef $::env(OFFSET_SLICE_SPEF)
  sta::worst_slack_cmd max
  set root [arrival [sta::get_port_pin [get_ports core_clk]]]
  set cells [port_register_cells [functional [all_inputs -no_clocks]] [functional [all_outputs]]]
  set times [register_arrivals $cells $root]
  if {[llength $times] == 0} {
    error "clock_offset: no port registers found in the slice"
  }
  lassign [range_of $times] low high
  set channel [open $ports_file w]
  puts $channel [list low $low high $high count [llength $times] database [file normalize $::env(STAGE_IN)]]
  close $channel
  puts $summary [format "slice port registers at SS: %.1f to %.1f ps after the clock pin, %d registers" \
    $low $high [llength $times]]
} elseif {$step eq "find"} {
  read_offset_parasitics
  sta::worst_slack_cmd max
  set channel [open $ports_file]
  set inner [read $channel]
  close $channel
  set inner_low [dict get $inner low]
  set inner_high [dict get $inner high]
  set root [arrival [sta::get_port_pin [get_ports core_clk]]]

  source [file join [file dirname [info script]] vt_tune.tcl]

  proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    get_cells -of_objects [lindex $drivers 0]
  }

  proc register_mid {cells} {
    global root
    set times [register_arrivals $cells $root]
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }

  set swaps {}

  # FACING ROOTS
  # Every register that faces a slice, grouped by the cell that drives its
  # clock pin: a facing buffer or gate copy of the clock tree stage, which
  # drives its registers with no tree below it. A root's cells are itself
  # and the delay cells in front of it.
  set facing_all {}
  foreach index {0 1 2 3} {
    set slice u_slice$index
    set supplies {}
    foreach mterm [[[$block findInst $slice] getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $slice/[$mterm getName]
      }
    }
    set outputs {}
    set inputs {}
    foreach pin [functional [get_pins $slice/*]] {
      if {[get_full_name $pin] in $supplies} continue
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
      }
    }
    dict set slice_inputs $slice $inputs
    dict set slice_outputs $slice $outputs
    lappend facing_all {*}[port_register_cells $outputs $inputs]
  }
  set by_root [dict create]
  foreach cell [lsort -unique $facing_all] {
    if {[string match spare_g* $cell]} continue
    set driver [clock_driver [get_pins $cell/CLK]]
    if {$driver eq ""} continue
    set name [get_full_name $driver]
    if {![string match clock_facing_* $name] && ![string match ICG* [get_property $driver ref_name]]} continue
    dict lappend by_root $name $cell
  }
  if {[dict size $by_root] == 0} {
    error "clock_offset: no facing root drives a facing register"
  }
  set mids {}
  dict for {name cells} $by_root {
    lappend mids [register_mid $cells]
  }
  set sorted [lsort -real $mids]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts $summary [format "facing roots at SS: %d roots, middles %.1f to %.1f ps, median %.1f ps" \
    [dict size $by_root] [lindex $sorted 0] [lindex $sorted end] $median]
  set tuned {}
  dict for {name cells} $by_root {
    set chain [list $name]
    set input [expr {[string match ICG* [get_property [get_cells $name] ref_name]] ? "CLK" : "A"}]
    set driver [clock_driver [get_pins $name/$input]]
    while {$driver ne "" && [string match clock_facing_delay* [get_full_name $driver]]} {
      lappend chain [get_full_name $driver]
      set driver [clock_driver [get_pins [get_full_name $driver]/A]]
    }
    set mid [register_mid $cells]
    set options [measured_choices $chain [list register_mid $cells]]
    lassign [nearest_set $options [expr {$median - $mid}]] picks count total
    apply_set $picks "facing $name"
    lappend tuned [expr {$mid + $total}]
  }
  set mids {}
  dict for {name cells} $by_root {
    lappend mids [register_mid $cells]
  }
  set sorted [lsort -real $mids]
  puts $summary [format "facing roots after: middles %.1f to %.1f ps (%.1f to %.1f ps by the sum of the measured swaps)" \
    [lindex $sorted 0] [lindex $sorted end] [tcl::mathfunc::min {*}$tuned] [tcl::mathfunc::max {*}$tuned]]

  foreach index {0 1 2 3} {
    set slice u_slice$index
    set inputs [dict get $slice_inputs $slice]
    set outputs [dict get $slice_outputs $slice]
    set facing [register_arrivals [port_register_cells $outputs $inputs] $root]
    if {[llength $facing] == 0} {
      error "clock_offset: no top register faces $slice"
    }
    lassign [range_of $facing] facing_low facing_high
    set clock_pin [get_pins $slice/core_clk]
    set pin_time [expr {[arrival $clock_pin] - $root}]
    set wanted [expr {($facing_low + $facing_high) / 2 - ($inner_low + $inner_high) / 2}]
    set shift [expr {$wanted - $pin_time}]
    set before [expr {max($facing_high, $pin_time + $inner_high) - min($facing_low, $pin_time + $inner_low)}]
    puts $summary [format "%s: facing %.1f to %.1f ps, pin %.1f ps, port registers %.1f to %.1f ps, skew %.1f ps; pin wanted at %.1f ps (%+.1f)" \
      $slice $facing_low $facing_high $pin_time [expr {$pin_time + $inner_low}] [expr {$pin_time + $inner_high}] \
      $before $wanted $shift]

    # What each twin of each trunk buffer does to the pin's arrival
    set trunk [lmap cell [get_cells -quiet [list clock_trunk_root_$slice clock_trunk_repeater_${slice}_* \
      clock_delay_$slice* clock_trunk_pin_$slice]] {get_full_name $cell}]
    set options [measured_choices $trunk [list pin_now $clock_pin]]
    lassign [nearest_set $options $shift] picks best_count total
    apply_set $picks $slice
    set pin_after [expr {[arrival $clock_pin] - $root}]
    set after [expr {max($facing_high, $pin_after + $inner_high) - min($facing_low, $pin_after + $inner_low)}]
    puts $summary [format "%s: %d swaps, pin %.1f -> %.1f ps, skew %.1f -> %.1f ps at SS" \
      $slice $best_count $pin_time $pin_after $before $after]
  }
  set channel [open $list_file w]
  foreach swap $swaps {
    puts $channel $swap
    puts $summary [format "swap %-32s %-22s -> %-22s (%s)" {*}$swap]
  }
  close $channel
  puts $summary [format "SS, functional: setup WNS %.1f ps after" [sta::worst_slack -max]]
} elseif {$step eq "apply"} {
  # The make rule compares these two DEFs net by net: no wire may change
  write_def $::env(BUILD_DIR)/clock_offset_before.def
  read_offset_parasitics
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set hold_before [sta::worst_slack -min]
  set swaps {}
  set channel [open $list_file]
  while {[gets $channel line] >= 0} {
    lassign $line name old new slice
    if {[get_property [get_cells $name] ref_name] ne $old} {
      error "clock_offset: $name is no longer $old"
    }
    replace_cell $name $new
    lappend swaps $line
  }
  close $channel
  # Hold at the registers of each facing root whose cells changed, and on
  # every path into or out of each slice whose trunk changed, in both of
  # sign-off's modes. Each mode is timed once for all of them: with a
  # retiming for each root and mode, route-13's 80 roots took over 40
  # minutes.
  set roots [lsort -unique [lmap swap $swaps {
    set tag [lindex $swap 3]
    if {[lindex $tag 0] ne "facing"} continue
    lindex $tag 1
  }]]
  set root_pins [dict create]
  foreach name $roots {
    set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set registers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
    dict set root_pins $name [get_pins -of_objects $registers -filter "direction==input"]
  }
  set slices {}
  foreach index {0 1 2 3} {
    if {[llength [lsearch -all -inline -index 3 $swaps u_slice$index]] > 0} {
      lappend slices u_slice$index
    }
  }
  proc worst_min {pins} {
    set worst Inf
    foreach pin $pins {
      set s [get_property $pin slack_min]
      if {[string is double -strict $s] && $s < $worst} {
        set worst $s
      }
    }
    return $worst
  }
  set worst [dict create]
  foreach hold {0 1} {
    set_case_analysis $hold [get_ports {scan_en scan_mode}]
    foreach name $roots {
      set s [worst_min [dict get $root_pins $name]]
      if {![dict exists $worst $name] || $s < [dict get $worst $name]} {
        dict set worst $name $s
      }
    }
    foreach slice $slices {
      set s [worst_min [get_pins $slice/*]]
      if {![dict exists $worst $slice] || $s < [dict get $worst $slice]} {
        dict set worst $slice $s
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  foreach name $roots {
    set mine [lsearch -all -inline -index 3 $swaps [list facing $name]]
    set s [dict get $worst $name]
    if {$s < $hold_margin} {
      foreach swap $mine {
        lassign $swap cell old new
        replace_cell $cell $old
      }
      puts $summary [format "facing %s: %d swaps taken back, hold %.1f ps at FF at its registers" $name [llength $mine] $s]
    } else {
      puts $summary [format "facing %s: %d swaps kept, hold %.1f ps at FF at its registers" $name [llength $mine] $s]
    }
  }
  foreach slice $slices {
    set mine [lsearch -all -inline -index 3 $swaps $slice]
    set s [dict get $worst $slice]
    if {$s < $hold_margin} {
      foreach swap $mine {
        lassign $swap name old new
        replace_cell $name $old
      }
      puts $summary [format "%s: swaps taken back, hold %.1f ps at FF at its pins" $slice $s]
    } else {
      foreach swap $mine {
        puts $summary [format "swap %-32s %-22s -> %-22s" {*}[lrange $swap 0 2]]
      }
      puts $summary [format "%s: %d swaps kept, hold %.1f ps at FF at its pins" $slice [llength $mine] $s]
    }
  }
  puts $summary [format "FF hold WNS %.1f ps before, %.1f ps after" $hold_before [sta::worst_slack -min]]
  write_db $::env(STAGE_OUT)
  write_def $::env(BUILD_DIR)/clock_offset_after.def
} else {
  error "clock_offset: unknown OFFSET_STEP $step"
}
close $summary
