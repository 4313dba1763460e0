# SLICE PINS IN THE TOP'S CONTEXT
# For each pin group of cge_slice, its budget (flow/sdc/cge_slice_budgets.tcl)
# and what the top's routed database gives the four slices at one corner
# (CORNER): the worst transition at an input pin, and the worst load (pins
# and wire of the net) on an output pin. The database is extracted with the
# platform's rules and via resistances, as the flow's final stage does, or
# its final SPEF is read where CONTEXT_SPEF names one. No case analysis is
# set, so that every pin switches. A report, not a check: sign-off judges
# these pins against the limits in the slice's views.
#
# Environment: CONTEXT_DB (a routed cge_top database), CORNER, CONTEXT_OUT
# (the table), SLICE_DIR (the slice's views), optional CONTEXT_SPEF.
set ::env(LEVEL) top
set ::env(STAGE_IN) $::env(CONTEXT_DB)
set ::env(SDC_FILE) flow/sdc/cge_top.sdc
set ::env(CLOCK_TREE_BUILT) 1
source flow/scripts/open.tcl
source flow/sdc/cge_slice_budgets.tcl

if {[info exists ::env(CONTEXT_SPEF)] && $::env(CONTEXT_SPEF) ne ""} {
  read_spef $::env(CONTEXT_SPEF)
  set parasitics "read from $::env(CONTEXT_SPEF)"
} else {
  source flow/scripts/cut_rc.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $::env(CONTEXT_OUT).spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc total_capacitance {net_name} {
  sta::redirect_string_begin
  report_net $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "context: no total capacitance in the report of net $net_name"
  }
  if {$high eq ""} {
    set high $low
  }
  return $high
}

set worst [dict create]
set over [dict create]
set pins 0
foreach inst [get_cells u_slice*] {
  set slice [get_full_name $inst]
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_full_name $pin]
    set port_name [string range $pin_name [expr {[string length $slice] + 1}] end]
    set budget [slice_pin_budget $port_name]
    if {[llength $budget] == 0} {
      continue
    }
    lassign $budget direction limit
    regsub {\[[0-9]+\]$} $port_name {} group
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set figure ""
    } elseif {$direction eq "input"} {
      set figure [get_property $pin slew_max]
    } else {
      set figure [total_capacitance [get_full_name $net]]
    }
    if {![string is double -strict $figure]} {
      puts "context: $pin_name has no [expr {$direction eq {input} ? {transition} : {load}}]"
      continue
    }
    incr pins
    if {![dict exists $worst $group] || $figure > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $figure $pin_name]
    }
    if {$figure > $limit} {
      dict lappend over $group $pin_name
    }
  }
}

set channel [open $::env(CONTEXT_OUT) w]
puts $channel [format "# cge_top %s at %s, %s: %d slice pins" $::env(CONTEXT_DB) $corner $parasitics $pins]
puts $channel [format "%-11s %-6s %7s %8s %5s  %s" group dir budget worst over "worst pin"]
dict for {group budget} $slice_budgets {
  lassign $budget direction limit
  if {![dict exists $worst $group]} {
    puts $channel [format "%-11s %-6s %7.1f %8s %5s  %s" $group $direction $limit - - "no pin measured"]
    continue
  }
  lassign [dict get $worst $group] figure pin_name
  set count [expr {[dict exists $over $group] ? [llength [dict get $over $group]] : 0}]
  puts $channel [format "%-11s %-6s %7.1f %8.1f %5d  %s" $group $direction $limit $figure $count $pin_name]
}
close $channel
puts "context: $pins slice pins measured, table in $::env(CONTEXT_OUT)"
