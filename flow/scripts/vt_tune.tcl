# VT TUNING OF CLOCK CELLS
# Shared by cts.tcl and clock_offset.tcl. A clock cell is swapped between
# its LVT, RVT and SLVT twins of the same footprint (footprint.tcl), so that
# no wire, cell or pin moves. measured_choices measures what each twin of
# each cell does to an arrival; nearest_set picks the set of choices whose
# sum of measured shifts comes nearest a wanted shift, fewest swaps first;
# apply_set makes it and lists each swap in the global list swaps. The
# caller sets the globals summary (a channel) and clock_slew_ss (the most
# slew at SS that a swapped cell may leave on its loads).
source [file join [file dirname [info script]] footprint.tcl]

# The most slew at SS that a swap may leave on a load: the clock's limit is
# 60 ps at TT, which is about 75 at SS (clock_slew_ss), and a slice's clock
# pin has 95% of its budget (cge_slice_budgets.tcl)
source [file join [file dirname [info script]] .. sdc cge_slice_budgets.tcl]
proc load_slew_limit {pin_name} {
  global clock_slew_ss
  if {[regexp {^u_slice[0-9]+/(.+)$} $pin_name -> slice_pin]} {
    set budget [slice_pin_budget $slice_pin]
    if {[lindex $budget 0] eq "input"} {
      return [expr {min($clock_slew_ss, 0.95 * [lindex $budget 1])}]
    }
  }
  return $clock_slew_ss
}

# The twins of a master that share its footprint (slew_repair.tcl's rule)
proc twins {master_name} {
  set found {}
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base vt]} {
    return {}
  }
  set db [ord::get_db]
  set own [footprint [$db findMaster $master_name]]
  foreach other {L R SL} {
    if {$other eq $vt} continue
    set master [$db findMaster ${base}_ASAP7_75t_$other]
    if {$master ne "NULL" && [footprint $master] eq $own} {
      lappend found ${base}_ASAP7_75t_$other
    }
  }
  return $found
}

# The choices for a list of cells, each as its own master or a twin, and
# the set whose sum of measured shifts comes nearest a wanted shift,
# fewest swaps first. measure is a command that returns the arrival now.
proc measured_choices {names measure} {
  global summary clock_slew_ss
  set base [{*}$measure]
  set options {}
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    set choices [list [list $master 0.0]]
    set driven [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
    set loads [get_pins -of_objects $driven -filter "direction==input"]
    set before {}
    foreach load $loads {
      lappend before [get_property $load slew_max]
    }
    foreach twin [twins $master] {
      replace_cell $name $twin
      set delta [expr {[{*}$measure] - $base}]
      # A swap may not take a load over its limit, nor further over it
      set over ""
      foreach load $loads was $before {
        set slew [get_property $load slew_max]
        set limit [load_slew_limit [get_full_name $load]]
        if {$slew > $limit && $slew > $was + 0.5} {
          set over [format "%.1f ps of slew at SS on %s (%.1f before), over %.1f" $slew [get_full_name $load] $was $limit]
        }
      }
      replace_cell $name $master
      if {$over ne ""} {
        puts $summary [format "  %s as %s: %+.1f ps, but %s, not taken" $name $twin $delta $over]
        continue
      }
      lappend choices [list $twin $delta]
    }
    lappend options [list $name $choices]
  }
  return $options
}

proc nearest_set {options shift} {
  set best {}
  set best_error Inf
  set best_count 0
  set best_total 0.0
  set combos [list [list {} 0.0 0]]
  foreach option $options {
    lassign $option name choices
    set next {}
    foreach combo $combos {
      lassign $combo picks total count
      foreach choice $choices {
        lassign $choice master delta
        set changed [expr {$delta != 0.0}]
        lappend next [list [concat $picks [list [list $name $master]]] [expr {$total + $delta}] [expr {$count + $changed}]]
      }
    }
    set combos $next
  }
  foreach combo $combos {
    lassign $combo picks total count
    set error [expr {abs($total - $shift)}]
    if {$error < $best_error - 0.5 || (abs($error - $best_error) <= 0.5 && $count < $best_count)} {
      set best $picks
      set best_error $error
      set best_count $count
      set best_total $total
    }
  }
  list $best $best_count $best_total
}

proc apply_set {picks tag} {
  global swaps
  foreach pick $picks {
    lassign $pick name master
    set old [get_property [get_cells $name] ref_name]
    if {$master ne $old} {
      replace_cell $name $master
      lappend swaps [list $name $old $master $tag]
    }
  }
}
