# SYNTHESIS FIGURES
set total 0
set logic 0
set flops 0
set gates 0
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set name [$master getName]
  incr total
  if {![regexp {^(BUF|TIE)} $name]} {
    incr logic
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^ICG} $name]} {
    incr gates
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $::env(BUILD_DIR)/synth_summary.rpt w]
puts $summary [format "%-34s %10s" "$::env(DESIGN) synthesized netlist" ""]
puts $summary [format "%-34s %10d" "cells" $total]
puts $summary [format "%-34s %10d" "cells without buffers and ties" $logic]
puts $summary [format "%-34s %10d" "flops" $flops]
puts $summary [format "%-34s %10d" "clock gates" $gates]
puts $summary [format "%-34s %10d" "macros" $macro_count]
puts $summary [format "%-34s %10.1f" "standard-cell area (um2)" $cell_area]
close $summary
puts [exec cat $::env(BUILD_DIR)/synth_summary.rpt]
