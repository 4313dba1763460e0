read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A CORE_CLK REGISTER IN THE EAST CHANNEL
# The first register of u_config, moved to the channel between slices 2
# and 3, on its own row
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cge_slice"} {
    lappend slices [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set slices [lsort -index 1 -integer $slices]
set channel_x [expr {[lindex $slices 2 2] + round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match u_config* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
lassign [$flop getLocation] x y
$flop setLocation $channel_x $y
puts "Moved [$flop getName] into the east channel"
write_db $::env(FAULT_DB)
