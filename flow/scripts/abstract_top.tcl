# The rule passes an SDC without set_driving_cell, because write_timing_model
# would add the driver's delay to every arc.
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] open.tcl]

# TIMING MODEL
read_spef $::env(BUILD_DIR)/final.spef
write_timing_model -library_name cge_top_$corner -cell_name cge_top \
  $::env(BUILD_DIR)/cge_top_$corner.lib

# LEF ABSTRACT
# Every occupied layer is blocked over the whole die. The routed shapes alone
# stop 1.08 um short of the east edge, which would leave a channel open on
# every layer, so an obstruction over the die is added first. The abstract is
# the same at every corner, and the slow session writes it.
if {$corner eq "slow"} {
  set die [$block getDieArea]
  odb::dbObstruction_create $block [$tech findLayer M3] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/cge_top.lef
}
