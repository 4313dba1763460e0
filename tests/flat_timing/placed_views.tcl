# A netlist and placement estimates of the parasitics, from one database, to
# stand in for the routed views while the design is only placed. Clock nets
# are estimated only for propagated clocks.
set ::env(SDC_FILE) flow/sdc/cge_$::env(LEVEL).sdc
source flow/scripts/open.tcl
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(VIEW_DIR)/cge_$level.v
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/cge_$level.spef
