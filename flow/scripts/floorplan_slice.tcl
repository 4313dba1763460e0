source [file join [file dirname [info script]] open.tcl]

set target_utilization 0.54
set bank_halo 2.0
set core_margin 1.08
set row_height 0.27

source [file join [file dirname [info script]] synth_summary.tcl]

# MEASURED AREAS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# Banks sit flush in the core corners, so only their inner halo takes core area.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set keepout_area [expr {[llength $banks] * ($bank_width + $bank_halo) * ($bank_height + $bank_halo)}]
set core_area [expr {$cell_area / $target_utilization + $keepout_area}]
set core_side [expr {ceil(sqrt($core_area) / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "Standard-cell area %.1f um2, keep-out %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $keepout_area $core_side $core_side $die_side $die_side]

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# ROUTING LAYERS
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M5] getRoutingLevel]

# BANKS
# Each bank takes a corner with its pin edge facing the slice centre. The
# pins are on the master's west edge, so the west banks are mirrored.
set core [$block getCoreArea]
set site_width 0.054
set west_x [expr {double([$core xMin]) / $dbu}]
set east_x [expr {$west_x + floor(($core_side - $bank_width) / $site_width) * $site_width}]
set south_y [expr {double([$core yMin]) / $dbu}]
set north_y [expr {$south_y + $core_side - $bank_height}]
set corners [list \
  [list $west_x $south_y MY] \
  [list $west_x $north_y R180] \
  [list $east_x $south_y R0] \
  [list $east_x $north_y MX]]
foreach bank $banks corner $corners {
  place_on_track $bank {*}$corner
  keep_out $bank $bank_halo
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# PINS
source [file join [file dirname [info script]] pins_slice.tcl]

report_design_area
write_db $::env(STAGE_OUT)
