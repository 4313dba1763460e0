source [file join [file dirname [info script]] .. flow scripts open.tcl]
source [file join [file dirname [info script]] a1_patch.tcl]
record_before

# A0 NETS
# Where a signal exists in both polarities, the smaller net is taken,
# because every net that gains a pin is rerouted whole.
set inputs [dict create]
dict set inputs valid [complement [pin_net [find_flop u_incoming.valid_q] QN]]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs device_n\[$bit\] [pin_net [find_flop u_incoming.beat_device\[$bit\]] QN]
  dict set inputs own\[$bit\] [complement [pin_net [find_flop u_config.own_device_q\[$bit\]] QN]]
}

# kind_q == 3 is the NOR2 of the two kind QNs, which A0 has for config_beat,
# directly or through buffers
set kind_loads {}
foreach bit {0 1} {
  lappend kind_loads [lmap iterm [buffered_loads [pin_net [find_flop u_incoming.kind_q\[$bit\]] QN]] {
    set inst [$iterm getInst]
    expr {[string match NOR2* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
}
set kind_gate [common $kind_loads]
if {[llength $kind_gate] != 1} {
  error "a1_eco: [llength $kind_gate] NOR2 cells read both kind_q bits"
}
dict set inputs config_kind [pin_net [lindex $kind_gate 0] Y]

# status_clear is the one net in the fan-in of all four status_q bits,
# two cells deep, that no register drives directly and no reset buffer
# carries.
set cones {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend cones [cone_nets [find_flop u_config.status_q\[$bit\]] 2]
}
set clear {}
foreach net [common $cones] {
  set source [driver $net]
  if {$source eq "NULL"} continue
  set master [[[$source getInst] getMaster] getName]
  if {![regexp {^(SDFH|BUF|INV)} $master]} {
    lappend clear $net
  }
}
if {[llength $clear] != 1} {
  error "a1_eco: [llength $clear] candidates for the STATUS clear: [lmap net $clear {$net getName}]"
}
dict set inputs status_clear [lindex $clear 0]

# Bit 8 of the top answer is the one input that the D cells of the four
# response entries' data_q[8] share.
set entry_cells {}
set entry_inputs {}
for {set entry 0} {$entry < 4} {incr entry} {
  set cell [[driver [pin_net [find_flop u_config.g_entry\[$entry\].data_q\[8\]] D]] getInst]
  lappend entry_cells $cell
  lappend entry_inputs [input_nets $cell]
}
set answer [common $entry_inputs]
if {[llength $answer] != 1} {
  error "a1_eco: the data_q\[8\] cells share [llength $answer] nets"
}
set answer [lindex $answer 0]
dict set inputs answer $answer
set answer_loads [lmap iterm [$answer getITerms] {
  expr {[$iterm getInst] in $entry_cells ? $iterm : [continue]}
}]

# THE FLAG'S FLOP
# The spare SDFH nearest to the patch's A0 drivers
set xs {}
set ys {}
dict for {port net} $inputs {
  lassign [location [driver $net]] x y
  lappend xs $x
  lappend ys $y
}
set flop [nearest_spare SDFHx1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set seen_n [new_net a1_own_id_seen_n]
reconnect [$flop findITerm QN] $seen_n
dict set inputs seen_n $seen_n

# The reset is the smallest net of the core reset's buffer tree that has
# the polarity of reset_n, counting a pin as 5 um of distance from the flop.
# The tree starts at the logic cell that the reset synchronizer's QN drives.
set root {}
foreach iterm [[pin_net [find_flop u_core_reset_sync.stage2_q] QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|SDFH)} [[$inst getMaster] getName]]} {
    lappend root [pin_net $inst Y]
  }
}
if {[llength $root] != 1} {
  error "a1_eco: the reset synchronizer drives [llength $root] logic cells"
}
lassign [location [$flop findITerm CLK]] fx fy
set best {}
set best_cost Inf
set front [list [lindex $root 0] 0]
while {[llength $front] > 0} {
  set next {}
  foreach {net inversions} $front {
    if {$inversions % 2 == 1} {
      lassign [location [driver $net]] x y
      set cost [expr {hypot($x - $fx, $y - $fy) / $dbu + 5.0 * [llength [$net getITerms]]}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend next [pin_net $inst Y] [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
      }
    }
  }
  set front $next
}
dict set inputs reset_n $best

dict for {port net} $inputs {
  note [format "input %-14s %-28s %3d pins" $port [$net getName] [llength [$net getITerms]]]
}

# PATCH
set outputs [dict create seen_d [list [$flop findITerm D]] answer_d $answer_loads]
set used [apply_patch $::env(PATCH_NETLIST) $inputs $outputs a1]
lappend used $flop

# SCAN
set chain [insert_flop $flop $seen_n]
write_chains $::env(A0_CHAINS) $out_dir/scan_chains.rpt $chain

# The equivalence check matches the spare flop with the A1 register
set file [open $out_dir/registers.txt w]
puts $file "[$flop getName] u_config.own_id_seen_q"
close $file
finish $used
