source [file join [file dirname [info script]] open.tcl]

set target_utilization 0.53
set west_width 8.1
set channel 8.1
set macro_halo 1.08
set core_margin 1.08
set row_height 0.27
set site_width 0.054

source [file join [file dirname [info script]] synth_summary.tcl]

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}
proc on_grid {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# PARTITIONS AND BUFFERS
set slices {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cge_slice {lappend slices $inst}
    fakeregfile_64x64 {lappend buffers $inst}
  }
}
set slices [by_name $slices]
set buffers [by_name $buffers]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

# SIZES
# The slices stand full height. Two M4 pitches of slack let place_macro put
# their pins on track.
set core_height [on_grid [expr {$slice_height + 0.096}] $row_height]
set buffer_keepout [expr {[llength $buffers] * ($buffer_width + 2 * $macro_halo) * ($buffer_height + 2 * $macro_halo)}]

# The outline was frozen with the RTL at a centre of 71.55 um (die 461.97 x
# 92.61 um), sized for the top's cells at 53%. The width stays, and the
# stage stops if later RTL fills the centre beyond 56%.
set centre_width 71.55
set centre_utilization [expr {$cell_area / ($centre_width * $core_height - $buffer_keepout)}]
puts [format "Centre utilization %.1f%% (sized at %.0f%%)" [expr {100 * $centre_utilization}] [expr {100 * $target_utilization}]]
if {$centre_utilization > 0.56} {
  error "floorplan_top: the top's cells fill the frozen centre to [format %.1f [expr {100 * $centre_utilization}]]%"
}

set slice0_x [expr {$west_width + $macro_halo}]
set slice1_x [expr {$slice0_x + $slice_width + $channel}]
set centre_x [expr {$slice1_x + $slice_width + $macro_halo}]
set slice2_x [expr {$centre_x + $centre_width + $macro_halo}]
set slice3_x [expr {$slice2_x + $slice_width + $channel}]
set core_width [on_grid [expr {$slice3_x + $slice_width}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Standard-cell area %.1f um2, centre %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $centre_width $core_height $core_width $core_height $die_width $die_height]

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ROUTING LAYERS
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]

# SLICES
# Slices 0 and 1 stand R0 and slices 2 and 3 MY, so that every slice's pin
# edge faces the centre.
foreach slice $slices x [list $slice0_x $slice1_x $slice2_x $slice3_x] orientation {R0 R0 MY MY} {
  place_on_track $slice [expr {$x0 + $x}] $y0 $orientation
  keep_out $slice $macro_halo
}

# BUFFERS
# Credit buffers in a row below the centre line and scale buffers in a row
# above it, each pin edge facing the middle of the centre.
set credit {}
set scale {}
foreach buffer $buffers {
  if {[string match *scale* [$buffer getName]]} {
    lappend scale $buffer
  } elseif {[string match *credit* [$buffer getName]]} {
    lappend credit $buffer
  }
}
if {[llength $credit] != 4 || [llength $scale] != 4} {
  set credit [lrange $buffers 0 3]
  set scale [lrange $buffers 4 7]
}
set mid_y [expr {$y0 + $core_height / 2}]
set south_y [expr {$y0 + floor(($mid_y - $y0 - $macro_halo - $buffer_height) / $row_height) * $row_height}]
set north_y [expr {$y0 + ceil(($mid_y - $y0 + $macro_halo) / $row_height) * $row_height}]
# The outer buffers keep half a slot from the centre's edges, where the
# slices' pins come in. Between the buffers, each pin edge gets the same
# width of channel, so the middle channel, faced by two pin edges, is twice
# as wide as the others. At equal widths the top's route left all of its
# last 29 markers in that channel, at the corner of scale buffer 1's pins.
set slot [expr {$centre_width / 4}]
set gap [expr {3 * ($slot - $buffer_width) / 4}]
set first [expr {$slot / 2 - $buffer_width / 2}]
set offsets [list $first [expr {$first + $buffer_width + $gap}] \
  [expr {$first + 2 * $buffer_width + 3 * $gap}] [expr {$first + 3 * $buffer_width + 4 * $gap}]]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$x0 + $centre_x + floor([lindex $offsets $k] / $site_width) * $site_width}]
  if {$k < 2} {
    set orientations {MY R180}
  } else {
    set orientations {R0 MX}
  }
  place_on_track [lindex $credit $k] $x $south_y [lindex $orientations 0]
  place_on_track [lindex $scale $k] $x $north_y [lindex $orientations 1]
}
foreach buffer $buffers {
  keep_out $buffer $macro_halo
}

# The credit and scale rows leave 2.49 um between them, and with 1.08 um
# halos one row of it stayed. Over each pair the buffer grid takes the place
# of the core's M5 straps and no M6 strap crosses the gap, so that row's
# rails were fed only from the straps beside the pair, 16 um apart, and the
# clock buffers that the tree put there dropped 2.16% (route-14). The
# buffers' halos, which cut_rows takes in place of its own, grow in y to
# close the gap while the rows are cut.
proc buffer_halos {buffers halo_y} {
  global dbu macro_halo
  set halo_x [expr {round($macro_halo * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  foreach buffer $buffers {
    odb::dbBox_destroy [$buffer getHalo]
    odb::dbBox_create $buffer $halo_x $halo_y $halo_x $halo_y
  }
}
set row_gap [expr {$north_y - $south_y - $buffer_height}]
buffer_halos $buffers [expr {max($macro_halo, $row_gap / 2 + 0.01)}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
buffer_halos $buffers $macro_halo

# PINS
source [file join [file dirname [info script]] pins_top.tcl]

report_design_area
write_db $::env(STAGE_OUT)
