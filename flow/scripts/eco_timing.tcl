source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARASITICS
# Extracted with sign-off's rules, process corner and cut resistances (ohms
# a cut), written, and read back: timed straight from extract_parasitics in
# the same session, a driver's net read a tenth of its written capacitance.
set spef [file rootname $::env(STAGE_IN)].spef
if {[info exists ::env(ECO_EXTRACT)]} {
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# SLACK
# The SDC holds scan_en and scan_mode at SCAN_HOLD, as in sign-off's
# functional mode.
set summary [open $reports/eco_timing_$corner.rpt w]
puts $summary [format "%s setup WNS %8.1f ps TNS %10.1f ps, %d endpoints | hold WNS %7.1f ps TNS %8.1f ps, %d endpoints" \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
# The fanout count is left out: it stopped OpenROAD with signal 11 in
# sta::CheckFanouts::check on the A1 slice.
puts $summary [format "%s violations: %d slew, %d capacitance" $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $summary
report_checks -path_delay max -group_path_count 5 -format end >> $reports/eco_timing_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/eco_timing_$corner.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_timing_$corner.rpt
