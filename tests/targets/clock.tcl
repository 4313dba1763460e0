set target_level $::env(TARGET_LEVEL)
set ::env(LEVEL) $target_level
set ::env(STAGE_IN) $::env(TARGET_DB)
set ::env(SDC_FILE) flow/sdc/cge_$target_level.sdc
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_HOLD) 0
source flow/scripts/open.tcl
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

# PARASITICS
# A routed database is extracted with the platform's rules, as the flow's
# final stage does, and anything else is estimated from placement, which
# every figure states.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction fills OpenROAD's database only. The timer sees no wire until
  # the SPEF is read back.
  set spef_file $::env(WORK_DIR)/cge_${target_level}_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# TIMING GRAPH
# get_property reads arrivals from the timer's graph without building it.
# estimate_parasitics builds the graph, extraction and read_spef do not, and
# the first arrival query then crashes OpenROAD. One search builds it here.
sta::worst_slack_cmd max

# CLOCK TREE
# A tree is taken as built once the clock port drives at most a few buffers
set root_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set tree_built [expr {$root_loads <= 16}]
set tree_note "$corner, $parasitics"
if {!$tree_built} {
  append tree_note ", no clock tree: core_clk drives $root_loads pins"
}

# ARRIVALS
# A register's arrival is midway between its early and late arrival of the
# active edge, as sign-off takes it. Spare flops are held by a tie cell and
# reach no clock.
proc arrival {pin {edge rise}} {
  if {[llength [$pin vertices]] == 0} {
    return ""
  }
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] ||
      abs($late) == Inf || abs($early) == Inf} {
    return ""
  }
  expr {($late + $early) / 2}
}

set root_arrival [arrival [sta::get_port_pin [get_ports core_clk]]]
if {$root_arrival eq ""} {
  set root_arrival 0.0
}
puts "core_clk arrival at its port: $root_arrival ps"

set register_arrivals {}
set unclocked 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_g* $cell]} {
    continue
  }
  set edge rise
  if {[regexp {^(DFFL|SDFL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
  }
  set time [arrival $pin $edge]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  dict set register_arrivals $cell [expr {$time - $root_arrival}]
}

proc spread {times} {
  if {[llength $times] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $low $high $mean [llength $times]
}

# Registers that an input reaches or that reach an output, scan and clock
# ports aside
proc port_registers {inputs outputs} {
  global register_arrivals
  set found {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_arrivals $cell]} {
        dict set found $cell [dict get $register_arrivals $cell]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_arrivals $cell]} {
        dict set found $cell [dict get $register_arrivals $cell]
      }
    }
  }
  return [dict values $found]
}

proc functional {pins} {
  lmap pin $pins {
    if {[regexp {(^|/)(scan_\w+|core_clk)(\[|$)} [get_full_name $pin]]} continue
    set pin
  }
}

# Minimum, 5%, 50%, 95% and maximum of a list of times, nearest rank
proc percentiles {times} {
  set sorted [lsort -real $times]
  set n [llength $sorted]
  lmap share {0.0 0.05 0.5 0.95 1.0} {
    lindex $sorted [expr {int(round($share * ($n - 1)))}]
  }
}

proc percentile_text {times} {
  format "%.1f / %.1f / %.1f / %.1f / %.1f ps" {*}[percentiles $times]
}

proc range_text {figures} {
  lassign $figures low high mean count
  format "%.1f to %.1f ps over %d registers" $low $high $count
}

# OWN INSERTION AND SKEW
set own [spread [dict values $register_arrivals]]
set level_key [expr {$target_level eq "slice" ? "slice" : "top"}]
if {[llength $own] == 0} {
  report 0 insertion_delay_${level_key}_$corner "not measured (no clocked register, $tree_note)"
  report 0 clock_skew_${level_key}_$corner "not measured (no clocked register, $tree_note)"
} else {
  lassign $own low high mean count
  set unclocked_note [expr {$unclocked > 0 ? ", $unclocked registers unclocked" : ""}]
  report [expr {$tree_built && $unclocked == 0}] insertion_delay_${level_key}_$corner \
    [format "%.1f ps mean (%s, %s%s)" $mean [range_text $own] $tree_note $unclocked_note]
  report [expr {$tree_built && $unclocked == 0}] clock_skew_${level_key}_$corner \
    [format "%.1f ps (%s, %s)" [expr {$high - $low}] [range_text $own] $tree_note]
}

# SLICE PORT REGISTERS
# Written for the top's session, as arrivals from the slice's own clock port
if {$target_level eq "slice"} {
  set port_times [port_registers [functional [all_inputs -no_clocks]] [functional [all_outputs]]]
  set ports [spread $port_times]
  set channel [open $::env(PORTS_FILE) w]
  puts $channel [list corner $corner database [file normalize $::env(TARGET_DB)] \
    tree_built $tree_built parasitics $parasitics ports $ports times [lsort -real $port_times]]
  close $channel
  if {[llength $ports] > 0} {
    puts "slice port registers: [range_text $ports]"
  }
}

# CLOCK ARRIVAL ACROSS THE LEVELS
# For each slice, the top's registers that face its ports and the slice's
# own port registers, the latter at the top's arrival on the slice clock pin
# plus their latency inside the slice.
if {$target_level eq "top"} {
  set slice_ports {}
  if {[file exists $::env(PORTS_FILE)]} {
    set channel [open $::env(PORTS_FILE)]
    set slice_ports [read $channel]
    close $channel
  }
  # The view's shortest and longest clock paths at this corner
  set view_file $::env(SLICE_DIR)/cge_slice_$corner.lib
  if {[file exists $view_file]} {
    set channel [open $view_file]
    set text [read $channel]
    close $channel
    if {[regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} \
        $text -> shortest longest]} {
      set view_paths [list $shortest $longest]
    }
  }
  foreach index {0 1 2 3} {
    set key clock_skew_top_slice${index}_$corner
    set instance u_slice$index
    if {[llength [get_cells -quiet $instance]] == 0} {
      report 0 $key "not measured (no instance $instance)"
      continue
    }
    if {![dict exists $slice_ports ports] || [llength [dict get $slice_ports ports]] == 0
        || [dict get $slice_ports corner] ne $corner} {
      report 0 $key "not measured (no slice port registers at $corner in $::env(PORTS_FILE))"
      continue
    }
    set slice_db [file normalize $::env(SLICE_DB)]
    if {![dict exists $slice_ports database] || [dict get $slice_ports database] ne $slice_db} {
      report 0 $key "not measured (slice port registers in $::env(PORTS_FILE) are not from $slice_db)"
      continue
    }
    set pin_arrival [arrival [get_pins $instance/core_clk]]
    if {$pin_arrival eq ""} {
      report 0 $key "not measured (no clock at $instance/core_clk)"
      continue
    }
    set pin_arrival [expr {$pin_arrival - $root_arrival}]
    # Supply pins of the abstract show as inputs, and fanin from them crashes the timer
    set supplies {}
    foreach mterm [[[$block findInst $instance] getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $instance/[$mterm getName]
      }
    }
    set inputs {}
    set outputs {}
    foreach pin [functional [get_pins $instance/*]] {
      if {[get_full_name $pin] in $supplies} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set facing_times [port_registers $outputs $inputs]
    set facing [spread $facing_times]
    if {[llength $facing] == 0} {
      report 0 $key "not measured (no top register faces $instance)"
      continue
    }
    lassign [dict get $slice_ports ports] inner_low inner_high inner_mean inner_count
    set inner [list [expr {$pin_arrival + $inner_low}] [expr {$pin_arrival + $inner_high}] \
      [expr {$pin_arrival + $inner_mean}] $inner_count]
    set low [expr {min([lindex $facing 0], [lindex $inner 0])}]
    set high [expr {max([lindex $facing 1], [lindex $inner 1])}]
    set note $tree_note
    if {![dict get $slice_ports tree_built]} {
      append note ", no clock tree in the slice"
    }
    # Arrivals (minimum, 5%, 50%, 95%, maximum): the facing registers, the
    # slice's port registers at the pin's arrival plus their own latency, and
    # the slice's registers through the view, at the pin's arrival plus the
    # view's shortest and longest clock path
    puts "ARRIVALS $instance $corner facing [percentile_text $facing_times]"
    if {[dict exists $slice_ports times]} {
      puts "ARRIVALS $instance $corner ports [percentile_text [lmap t [dict get $slice_ports times] {expr {$pin_arrival + $t}}]]"
    }
    if {[info exists view_paths]} {
      puts [format "ARRIVALS %s %s view %.1f to %.1f ps (pin %.1f ps)" $instance $corner \
        [expr {$pin_arrival + [lindex $view_paths 0]}] [expr {$pin_arrival + [lindex $view_paths 1]}] $pin_arrival]
    }
    report [expr {$tree_built && [dict get $slice_ports tree_built] && $high - $low <= 30.0}] $key \
      [format "%.1f ps (top %s, slice %s, slice pin %.1f ps, %s, at most 30 ps)" \
        [expr {$high - $low}] [range_text $facing] [range_text $inner] $pin_arrival $note]
  }
}

puts "checked $checked targets, $failed failed"
exit [expr {$failed > 0}]
