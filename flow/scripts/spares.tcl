source [file join [file dirname [info script]] open.tcl]

# GROUP COUNT
# The spares must reach 3% of the level's instances at the end of the flow.
# The clock tree and hold repair add instances after this stage, so the count
# is sized for a tenth more than there are now.
set share 0.03
set growth 1.10
set group_masters {
  NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2 TIEHIx1 TIELOx1 SDFHx1
}
set instance_count [expr {$growth * [llength [$block getInsts]]}]
set group_size [llength $group_masters]
set groups_needed [expr {int(ceil($share * $instance_count / (1.0 - $share) / $group_size))}]

# PLACEABLE AREA
# Sample points on the level's own rows, every 2 um
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set samples {}
set core [$block getCoreArea]
set step [expr {round(2.0 * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  dict for {row_y spans} $rows_by_y {
    foreach span $spans {
      lassign $span x_min x_max y_max
      if {$y < $row_y || $y >= $y_max} {
        continue
      }
      for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
        lappend samples [list $x $y]
      }
    }
  }
}
set samples [lsort -unique $samples]

proc nearest_sample {x y} {
  global samples
  set best {}
  set best_distance Inf
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $sample
    }
  }
  return $best
}

# GROUP SITES
# A square grid is tightened until it gives enough groups, each site moved onto
# the nearest row. Any sample still beyond reach, less 2 um for legalization,
# then gets a group of its own.
set reach 20.0
set limit [expr {($reach - 2.0) * $dbu}]
set pitch [expr {sqrt(2.0) * $limit}]
while 1 {
  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      lappend sites [nearest_sample $x $y]
    }
  }
  set sites [lsort -unique $sites]
  if {[llength $sites] >= $groups_needed} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
foreach sample $samples {
  lassign $sample sx sy
  set covered 0
  foreach site $sites {
    lassign $site gx gy
    if {hypot($gx - $sx, $gy - $sy) <= $limit} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend sites $sample
  }
}

# GROUPS
# All inputs go to the group's tie cells. The flop's clock is held low through
# TIELO so that its clock input never floats. Every spare is dont_touch.
set row_height [expr {round(0.27 * $dbu)}]
set spare_count 0
set group_index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_g$group_index
  set low [odb::dbNet_create $block ${prefix}_tie_lo]
  set high [odb::dbNet_create $block ${prefix}_tie_hi]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set cursor $x
  foreach cell $group_masters {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    switch -glob $cell {
      TIELO* {[$inst findITerm L] connect $low}
      TIEHI* {[$inst findITerm H] connect $high}
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + [$master getWidth]}]
    incr spare_count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group_index
}
connect_supplies

set share_placed [expr {100.0 * $spare_count / [llength [$block getInsts]]}]
puts [format "Spare groups %d (%d needed for 3%%), %d cells, %.2f%% of %d instances, pitch %.1f um" \
  [llength $sites] $groups_needed $spare_count $share_placed [llength [$block getInsts]] [expr {$pitch / $dbu}]]

write_db $::env(STAGE_OUT)
