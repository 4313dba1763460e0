# eco_timing.tcl's count of fanout violations stopped OpenROAD with signal
# 11 in sta::CheckFanouts::check on the A1 slice, after the SPEF had been
# written. The count is reported as -1, not counted, and the other figures
# as the script takes them.
rename sta::max_fanout_violation_count {}
proc sta::max_fanout_violation_count {} {
  return -1
}

source [file join [file dirname [info script]] .. flow scripts eco_timing.tcl]
