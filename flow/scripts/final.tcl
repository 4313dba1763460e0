source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
connect_supplies
write_db $::env(STAGE_OUT)
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(BUILD_DIR)/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

# SLACK
set summary [open $reports/final_timing.rpt w]
foreach corner $corners {
  puts $summary [format "%-5s setup WNS %8.1f ps TNS %10.1f ps | hold WNS %7.1f ps TNS %8.1f ps (scan ports free)" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format end >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/final_timing.rpt
report_clock_skew >> $reports/final_timing.rpt
