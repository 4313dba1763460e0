source [file join [file dirname [info script]] open.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# NAMES
# An instance named as a net cannot be written to Verilog: the clock tree's
# delay buffers once took their nets' names, which stopped every reader of
# the top's netlist and left the two nets out of its SPEF.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {
  expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $clashes] > 0} {
  error "instances named as nets: [lrange $clashes 0 9]"
}

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
connect_supplies
write_db $::env(STAGE_OUT)
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(BUILD_DIR)/final.v

# PARASITICS
# The cuts take sign-off's resistance (cut_rc.tcl). The parasitics are written and
# read back for each corner: timed straight from extract_parasitics in the
# same session, a driver's 14.4 fF net read as 1.5 fF (eco-01), which hid the
# slew and setup misses that the written SPEF shows. Read back, the slice's
# figures equalled sign-off's.
source [file join [file dirname [info script]] cut_rc.tcl]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(BUILD_DIR)/final.spef
write_spef $spef
if {[llength $corners] == 1} {
  read_spef $spef
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# SLACK
# First with the scan ports free, as the flow repaired, then in the
# functional mode that sign-off times (scan_en and scan_mode held at 0).
proc slack_lines {summary label} {
  global corners
  foreach corner $corners {
    puts $summary [format "%-5s setup WNS %8.1f ps TNS %10.1f ps | hold WNS %7.1f ps TNS %8.1f ps (%s)" \
      $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] $label]
  }
}
set summary [open $reports/final_timing.rpt w]
slack_lines $summary "scan ports free"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
slack_lines $summary "func: scan_en and scan_mode at 0"
close $summary
report_checks -path_delay max -group_path_count 10 -format end >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/final_timing.rpt
report_clock_skew >> $reports/final_timing.rpt
