source [file join [file dirname [info script]] .. flow scripts open.tcl]
source [file join [file dirname [info script]] a1_patch.tcl]
record_before

# STALE GATING
# grd_value_q takes round_value_q & ~round_stale_q. Both come from the nets
# that fed the register in A0, each an inverter's output with that register
# as its only load, so that no long A0 net is rerouted.
set inputs [dict create stale [find_net u_gradient.round_stale_q]]
set outputs [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_flop u_gradient.grd_value\[$bit\]]
  dict set inputs value\[$bit\] [pin_net $flop D]
  dict set outputs grd_value_d\[$bit\] [list [$flop findITerm D]]
}
set used [apply_patch $::env(PATCH_NETLIST) $inputs $outputs a1]

# No register is added, so the chains and their report stay as in A0
file copy -force $::env(A0_CHAINS) $out_dir/scan_chains.rpt
close [open $out_dir/registers.txt w]
finish $used
