# SLEW REPAIR ON THE ROUTED DATABASE
# Global-route repair sees the long nets from the top's centre to two slices
# lighter than the extraction does, and route-07 left 8 driver pins between
# 320 and 349 ps at SS (the cells' Liberty limit is 320 ps). A driver whose
# net reads above SLEW_REPAIR_PS here is swapped to its SLVT twin, which has
# the same outline, pins and blockages, so that no wire, cell or pin moves
# and no net is rerouted. Two sessions, one corner each:
#   SLEW_STEP=find   (CORNER=slow) extracts the routed database as final.tcl
#                    does, lists the drivers to swap with their slews before
#                    and after, and writes no database.
#   SLEW_STEP=apply  (CORNER=fast) reads that SPEF, makes the swaps, takes
#                    back any whose net or input then has less than
#                    SLEW_REPAIR_HOLD_PS of hold slack, and writes the stage,
#                    with a DEF before and after for the wire comparison.
# A net driven by a slice's pin or by an SLVT cell has no faster twin here:
# it is listed as unrepaired, and sign-off judges it.
source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set threshold 304.0
if {[info exists ::env(SLEW_REPAIR_PS)]} {
  set threshold $::env(SLEW_REPAIR_PS)
}
set hold_margin 10.0
if {[info exists ::env(SLEW_REPAIR_HOLD_PS)]} {
  set hold_margin $::env(SLEW_REPAIR_HOLD_PS)
}
set list_file $::env(BUILD_DIR)/slew_repair.swaps
set spef $::env(BUILD_DIR)/slew_repair.spef
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] footprint.tcl]

proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set db [ord::get_db]
  set a [$db findMaster $master_name]
  set b [$db findMaster $twin]
  if {$b eq "NULL" || [footprint $a] ne [footprint $b]} {
    return ""
  }
  return $twin
}

# The worst slew on a net, over its driver and loads
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set s [get_property $pin slew_max]
    if {[string is double -strict $s] && $s > $worst} {
      set worst $s
    }
  }
  return $worst
}

set summary [open $reports/slew_repair_$::env(SLEW_STEP).rpt w]

if {$::env(SLEW_STEP) eq "find"} {
  source [file join [file dirname [info script]] cut_rc.tcl]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  # Slews in both of sign-off's modes: scan_en and scan_mode held at 0, then
  # at 1. With them free, the shift paths time as functional ones.
  # A slice's input has its group's budget as its limit, and is taken at the
  # same share of it as the threshold is of the cells' 320 ps.
  source [file join [file dirname [info script]] .. sdc cge_slice_budgets.tcl]
  set share [expr {$threshold / 320.0}]
  proc pin_threshold {pin_name} {
    global share threshold
    if {[regexp {^u_slice[0-9]+/(.+)$} $pin_name -> slice_pin]} {
      set budget [slice_pin_budget $slice_pin]
      if {[lindex $budget 0] eq "input"} {
        return [expr {$share * [lindex $budget 1]}]
      }
    }
    return $threshold
  }
  set slews [dict create]
  foreach hold {0 1} {
    set_case_analysis $hold [get_ports {scan_en scan_mode}]
    set setup_before($hold) [sta::worst_slack -max]
    foreach pin [get_pins -hierarchical *] {
      set s [get_property $pin slew_max]
      if {[string is double -strict $s] && $s > [pin_threshold [get_full_name $pin]]} {
        dict set slews [get_full_name $pin] $s
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # Every net with a pin over the threshold, and its driver. Keyed by net,
  # so that a slice that drives several such nets is named with each of them.
  set drivers [dict create]
  set over [dict size $slews]
  foreach pin_name [dict keys $slews] {
    set pin [get_pins $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach drv [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $net] [get_full_name [get_cells -of_objects $drv]]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
      dict set drivers [get_full_name $net] "port [get_full_name $port]"
    }
  }
  puts $summary [format "%d pins over %.1f ps (a slice input over %.0f%% of its budget) at SS on %d nets" \
    $over $threshold [expr {100 * $share}] [dict size $drivers]]

  set swaps {}
  set swapped [dict create]
  dict for {net_name name} $drivers {
    set net [get_nets $net_name]
    set before [net_slew $net]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $summary [format "unrepaired %-30s net %-30s %6.1f ps: driven by a port" $name $net_name $before]
      continue
    }
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      puts $summary [format "constant   %-30s net %-30s %6.1f ps: a tie cell's net does not switch" $name $net_name $before]
      continue
    }
    set twin [slvt_twin [$master getName]]
    if {[$master isBlock] || $twin eq ""} {
      puts $summary [format "unrepaired %-30s net %-30s %6.1f ps: %s has no SLVT twin of the same footprint" \
        $name $net_name $before [$master getName]]
      continue
    }
    if {[dict exists $swapped $name]} {
      puts $summary [format "also       %-30s net %-30s %6.1f ps: its driver is swapped for net %s" \
        $name $net_name $before [dict get $swapped $name]]
      continue
    }
    replace_cell $name $twin
    dict set swapped $name $net_name
    lappend swaps [list $name [$master getName] $twin $net_name $before]
  }
  set out [open $list_file w]
  foreach swap $swaps {
    lassign $swap name old new net_name before
    set after [net_slew [get_nets $net_name]]
    puts $out [list $name $old $new]
    puts $summary [format "swap %-30s %-22s -> %-22s net %-30s %6.1f -> %6.1f ps" \
      $name $old $new $net_name $before $after]
  }
  close $out
  # What the swaps leave over the cells' limit, block pins included: sign-off
  # judges no slew at a slice's input, whose view carries no limit
  dict for {net_name name} $drivers {
    set after [net_slew [get_nets $net_name]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    if {$after > 320.0} {
      puts $summary [format "over 320 ps after: net %-30s %6.1f ps (driver %s)" $net_name $after $name]
    }
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"] {
      set pin_name [get_full_name $pin]
      set limit [expr {[pin_threshold $pin_name] / $share}]
      set s [get_property $pin slew_max]
      if {$limit < 320.0 && [string is double -strict $s] && $s > $limit} {
        puts $summary [format "over budget after: %-30s %6.1f ps against %.1f (net %s)" $pin_name $s $limit $net_name]
      }
    }
  }
  # Setup is read in the functional mode only: this SDC gives shift's clock
  # the functional period.
  foreach hold {0 1} {
    set_case_analysis $hold [get_ports {scan_en scan_mode}]
    puts $summary [format "SS, scan ports at %d: %d pins over their limit after" \
      $hold [sta::max_slew_violation_count]]
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts $summary [format "SS, functional: setup WNS %.1f ps before, %.1f ps after" \
    $setup_before(0) [sta::worst_slack -max]]
} else {
  # The make rule compares these two DEFs net by net: no wire may change
  write_def $::env(BUILD_DIR)/slew_repair_before.def
  read_spef $spef
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set hold_before [sta::worst_slack -min]
  set swaps {}
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    lassign $line name old new
    if {[[$block findInst $name] getMaster] ne [[ord::get_db] findMaster $old]} {
      error "slew_repair: $name is no longer $old"
    }
    replace_cell $name $new
    lappend swaps $line
  }
  close $in
  # Hold slack on each swapped cell's inputs and on its net's loads, in both
  # of sign-off's modes (one timing update a mode)
  set worst [dict create]
  foreach hold {0 1} {
    set_case_analysis $hold [get_ports {scan_en scan_mode}]
    foreach swap $swaps {
      set name [lindex $swap 0]
      foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "input"} {
          set pins [list $pin]
        } else {
          set pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
        }
        foreach p $pins {
          set s [get_property $p slack_min]
          if {[string is double -strict $s] && (![dict exists $worst $name] || $s < [dict get $worst $name])} {
            dict set worst $name $s
          }
        }
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  foreach swap $swaps {
    lassign $swap name old new
    if {![dict exists $worst $name]} {
      puts $summary [format "swap %-30s %-22s -> %-22s no hold check on its pins" $name $old $new]
    } elseif {[dict get $worst $name] < $hold_margin} {
      replace_cell $name $old
      puts $summary [format "kept %-30s %-22s: hold %.1f ps at FF with %s" $name $old [dict get $worst $name] $new]
    } else {
      puts $summary [format "swap %-30s %-22s -> %-22s hold %.1f ps at FF" $name $old $new [dict get $worst $name]]
    }
  }
  puts $summary [format "FF hold WNS %.1f ps before, %.1f ps after" $hold_before [sta::worst_slack -min]]
  write_db $::env(STAGE_OUT)
  write_def $::env(BUILD_DIR)/slew_repair_after.def
}
close $summary
