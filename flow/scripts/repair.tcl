source [file join [file dirname [info script]] open.tcl]

# SCAN ENABLE CHAIN
# Buffers that an earlier repair strung on the scan_en loads behind its port
# buffer are taken out, and a tree is built in their place.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
if {![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
  error "scan_en reaches [$port_buffer getName] without a port buffer"
}
set enable_net [[$port_buffer findITerm Y] getNet]
set chain {}
set frontier [list $enable_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend chain [get_cells [$inst getName]]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
# Called with no instances, remove_buffers strips every buffer in the design
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}

# SCAN ENABLE TREE
# The loads are halved across their longer side until a cluster holds at most
# 24, each cluster gets a buffer at its centre, and the buffers are clustered
# again by eight until the port buffer drives no more than eight.
proc clusters {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

set enable_net [get_nets [[[$port_buffer findITerm Y] getNet] getName]]

set sinks {}
foreach pin [get_pins -of_objects $enable_net -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend sinks [list $pin $x $y]
}
puts "scan_en drives [llength $sinks] loads"

set tree_level 0
while {[llength $sinks] > 8} {
  set cell [expr {$tree_level == 0 ? "BUFx6f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
  set size [expr {$tree_level == 0 ? 24 : 8}]
  set buffers {}
  foreach cluster [clusters $sinks $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
    set buffer [insert_buffer -net $enable_net -load_pins [lmap sink $cluster {lindex $sink 0}] \
      -buffer_cell $cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_enable_$tree_level]
    lappend buffers [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
  }
  puts "scan_en tree level $tree_level: [llength $buffers] $cell"
  set sinks $buffers
  incr tree_level
}

# SCAN PORT BUFFERS
# The stitch joined the scan ports to the chains after the port buffers went
# in, so they get theirs now. buffer_ports would buffer every other output a
# second time, so each scan output gets its buffer by hand, at its pin.
buffer_ports -inputs
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name output_scan
}

# LEGALIZATION
# Cells that global placement left over the slices travel tens of microns to
# a free row, and their wires cost the top up to 200 ps. Both repairs work on
# the legal placement instead, and the next stage only settles what they
# changed.
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# scan_en and scan_mode are held low in func mode, and sign-off times func
# with both held. Repair holds them too, so that it works on the func paths
# rather than on scan_en into the slices, whose budgets assume a register on
# both sides of every port.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > 35.0} {
  error [format "SLVT cells are %.1f%% of all, more than 35%%" $slvt_share]
}

connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
