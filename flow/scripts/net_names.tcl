# NET NAMES
# A net that bears an instance's name makes its SPEF nodes ambiguous: the
# timer reads "NAME:88" as pin 88 of instance NAME, finds no such pin
# (STA-1652) and drops those parasitics. In route-13 the 62 facing buffers of
# cts.tcl and their nets shared names, so every stage that read the top's
# SPEF lost part of the facing nets' wires. Stops on any such net.
proc check_net_names {block} {
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared] > 0} {
    error "net_names: [llength $shared] nets bear an instance's name, first [lrange $shared 0 4]"
  }
  puts "net_names: no net bears an instance's name"
}
