# Views for the top come from an SDC without a driving cell, because
# write_timing_model would add the driver's delay to every arc.
set ::env(SLICE_VIEWS) 1
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] open.tcl]

# TIMING MODEL
read_spef $::env(BUILD_DIR)/final.spef
write_timing_model -library_name cge_slice_$corner -cell_name cge_slice \
  $::env(BUILD_DIR)/cge_slice_$corner.lib

# LEF ABSTRACT
# Every layer to M5 is blocked over the whole slice, so the top's wires pass
# over it on M6 and M7. The routed shapes alone leave half-micron slivers
# open along two edges, so an obstruction over the die is added first. The
# abstract is the same at every corner, and the slow session writes it.
if {$corner eq "slow"} {
  set die [$block getDieArea]
  odb::dbObstruction_create $block [$tech findLayer M3] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/cge_slice.lef
}
