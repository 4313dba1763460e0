source [file join [file dirname [info script]] open.tcl]

set view $::env(RC_VIEW)
if {$view ni {spef global_route placement}} {
  error "RC_VIEW must be spef, global_route or placement, not $view"
}
set out $::env(RC_OUT)
file mkdir $out

# TIMING FIGURES
# Each corner is a run of its own. The scan ports are held by SCAN_HOLD, as
# sign-off holds them in func.
proc report_figures {folder rc_file} {
  global view corner
  file mkdir $folder
  set summary [open $folder/summary.tsv w]
  puts $summary "view\t$view"
  puts $summary "corner\t$corner"
  puts $summary "rc_file\t$rc_file"
  puts $summary "setup_wns_ps\t[format %.2f [sta::worst_slack -max]]"
  puts $summary "setup_tns_ps\t[format %.2f [sta::total_negative_slack -max]]"
  puts $summary "setup_failing_endpoints\t[sta::endpoint_violation_count max]"
  puts $summary "hold_wns_ps\t[format %.2f [sta::worst_slack -min]]"
  puts $summary "hold_tns_ps\t[format %.2f [sta::total_negative_slack -min]]"
  puts $summary "hold_failing_endpoints\t[sta::endpoint_violation_count min]"
  puts $summary "max_slew_violations\t[sta::max_slew_violation_count]"
  puts $summary "max_capacitance_violations\t[sta::max_capacitance_violation_count]"
  close $summary
  report_checks -path_delay max -group_path_count 20 -format end > $folder/setup_ends.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 2 > $folder/setup_worst.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $folder/hold_ends.rpt
  report_check_types -max_slew -max_capacitance -violators > $folder/electrical.rpt

  # Per endpoint and per pin, for the margins
  set table [open $folder/endpoints.tsv w]
  puts $table "pin\tsetup_ps\thold_ps"
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    puts $table "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  }
  close $table
  set table [open $folder/slews.tsv w]
  puts $table "pin\tslew_ps"
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {input output}} {
      puts $table "[get_full_name $pin]\t[get_property $pin slew_max]"
    }
  }
  close $table
}

# LAYER RC
# Each file of set_layer_rc and set_wire_rc lines replaces the whole set that
# open.tcl sourced, and is estimated in turn on the same routes. The clock
# then takes M5's values, as in cts.tcl and global_route.tcl.
set rc_files [list $platform_dir/setRC.tcl]
if {[info exists ::env(RC_FILES)] && $::env(RC_FILES) ne ""} {
  set rc_files $::env(RC_FILES)
}

proc estimate_each {mode} {
  global rc_files out
  foreach rc_file $rc_files {
    source $rc_file
    set_wire_rc -clock -layer M5
    set folder $out/[file rootname [file tail $rc_file]]
    file mkdir $folder
    estimate_parasitics $mode -spef_file $folder/estimate.spef
    report_figures $folder $rc_file
  }
}

# PARASITICS
if {$view eq "spef"} {
  read_spef $::env(SPEF_FILE)
  report_figures $out $::env(SPEF_FILE)
} elseif {$view eq "placement"} {
  estimate_each -placement
} else {
  # Layers, reserves and clock rules as in global_route.tcl
  set top_layer [expr {$level eq "slice" ? "M5" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2 0.25
  if {$level eq "slice"} {
    set_global_routing_layer_adjustment M3-M5 0.15
  } else {
    set_global_routing_layer_adjustment M3-M5 0.10
    set_global_routing_layer_adjustment M6-M7 0.0
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
  estimate_each -global_routing
}

# NET LENGTHS
# Length per layer and cut count per via layer for every signal and clock
# net: in the SPEF view from the detailed route held in the database, in the
# global route view from the router's own routes.
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layer_names [$layer getName]
  }
}

proc routed_lengths {net} {
  global layer_names
  foreach name $layer_names {
    dict set lengths $name 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0])
                                        + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      dict incr lengths [[[$via getBottomLayer] getUpperLayer] getName]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  $decoder -delete
  return $lengths
}

# The router's list is indexed by layer number: length in DBU on a routing
# layer, vias on a cut layer.
proc route_lengths {net} {
  global tech
  set numbers [grt::route_layer_lengths $net]
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      dict set lengths [$layer getName] [lindex $numbers [$layer getNumber]]
    }
  }
  return $lengths
}

proc write_net_table {file lengths_proc} {
  global block tech dbu layer_names
  set scene [sta::cmd_scene]
  set table [open $file w]
  puts $table [join [concat net type pins pin_cap_ff wire_um $layer_names] \t]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set lengths [$lengths_proc $net]
    set sta_net [sta::find_net [$net getName]]
    set pin_cap [expr {$sta_net eq "NULL" ? 0 : [$sta_net pin_capacitance $scene max] * 1e15}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire_um 0
    set columns {}
    foreach name $layer_names {
      if {[[$tech findLayer $name] getType] eq "ROUTING"} {
        set um [expr {double([dict get $lengths $name]) / $dbu}]
        set wire_um [expr {$wire_um + $um}]
        lappend columns [format %.3f $um]
      } else {
        lappend columns [dict get $lengths $name]
      }
    }
    puts $table [join [concat [list [$net getName] $type $pins [format %.4f $pin_cap] [format %.3f $wire_um]] $columns] \t]
  }
  close $table
}

if {$view eq "spef"} {
  write_net_table $out/nets.tsv routed_lengths
} elseif {$view eq "global_route"} {
  write_net_table $out/nets.tsv route_lengths
}
