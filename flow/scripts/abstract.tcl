# Views for the top come from an SDC without a driving cell, because
# write_timing_model would add the driver's delay to every arc.
set ::env(SLICE_VIEWS) 1
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] open.tcl]

# TIMING MODEL
read_spef $::env(BUILD_DIR)/final.spef
set view_file $::env(BUILD_DIR)/cge_slice_$corner.lib
write_timing_model -library_name cge_slice_$corner -cell_name cge_slice $view_file

# PIN BUDGETS
# Each pin and bus takes its group's budget (cge_slice_budgets.tcl) as a
# limit for the top, written after its direction: max_transition on an
# input, max_capacitance on an output. The view's units are ps and fF, as
# the SDC's. Every group must be found, and every signal pin but the
# supplies must have a group.
source [file join [file dirname [info script]] .. sdc cge_slice_budgets.tcl]
set channel [open $view_file]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set found {}
set name ""
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind pin_name]} {
    set name $pin_name
  }
  lappend written $line
  if {[regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent direction]} {
    set budget [slice_pin_budget $name]
    if {[llength $budget] == 0 && $name in {VDD VSS}} {
      continue
    }
    if {[llength $budget] == 0} {
      error "abstract: pin $name of the view has no budget group"
    }
    lassign $budget budget_direction figure
    if {$budget_direction ne $direction} {
      error "abstract: pin $name is an $direction, its budget group an $budget_direction"
    }
    set attribute [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
    lappend written [format "%s%s : %.1f;" $indent $attribute $figure]
    regsub {\[[0-9]+\]$} $name {} group
    dict incr found $group
  }
}
dict for {group budget} $slice_budgets {
  if {![dict exists $found $group]} {
    error "abstract: budget group $group has no pin in the view"
  }
}
set channel [open $view_file w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "pin budgets written into $view_file: [dict size $found] groups"

# LEF ABSTRACT
# Every layer to M5 is blocked over the whole slice, so the top's wires pass
# over it on M6 and M7. The routed shapes alone leave half-micron slivers
# open along two edges, so an obstruction over the die is added first. The
# abstract is the same at every corner, and the slow session writes it.
if {$corner eq "slow"} {
  set die [$block getDieArea]
  odb::dbObstruction_create $block [$tech findLayer M3] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/cge_slice.lef
}
