set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(REPORT_DIR)/${mode}_$corner.rpt
set tag ${mode}_$corner
set failed 0
set checked 0

proc report {passed key figure} {
  global failed checked tag
  incr checked
  if {$passed} {
    puts "PASS ${key}_$tag $figure"
  } else {
    puts "FAIL ${key}_$tag $figure"
    incr failed
  }
}

# The printed output of a script run in the caller's scope. OpenSTA's own
# with_output_to_variable swallows errors, so it is not used.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error $result
  }
  return $text
}

proc finish {} {
  global failed checked
  puts "checked $checked targets, $failed failed"
  exit [expr {$failed > 0}]
}

# INPUTS
# A % in a SPEF file name stands for sign-off's name of the corner. Missing
# files are refused, unless the run is a development one without parasitics.
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $netlist]} {
    report 0 linked "refused (no netlist $netlist)"
    finish
  }
}
set spef_corner [dict get {slow SS fast FF} $corner]
set top_spef [string map [list % $spef_corner] $::env(TOP_SPEF)]
set slice_spef [string map [list % $spef_corner] $::env(SLICE_SPEF)]
set estimated [expr {$top_spef eq "none" && $slice_spef eq "none"}]
if {!$estimated} {
  set missing [lmap file [list $top_spef $slice_spef] {
    if {[file readable $file]} continue
    set file
  }]
  if {[llength $missing] > 0} {
    report 0 annotated "refused (no SPEF [join $missing {, }])"
    finish
  }
}

# LIBRARIES
# The files of open.tcl, one corner. The memories have a typical view only.
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
lappend lib_files $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib
foreach lib $lib_files {
  read_liberty $lib
}

# NETLISTS
# The slice's netlist defines module cge_slice, which the top instantiates
# four times. No slice Liberty is read, so that nothing links to an abstract.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cge_top
if {![sta::network_is_linked]} {
  report 0 linked "refused (cge_top did not link)"
  finish
}

# Taps, fill and decap have no Liberty and no timing, so they are counted apart
set unlinked {}
set physical 0
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    set reference [get_property $instance ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LRS]+$} $reference]} {
      incr physical
    } else {
      lappend unlinked "[get_full_name $instance] ($reference)"
    }
  }
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set opaque {}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] == 0 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "cge_slice"} {
    lappend opaque $slice
  }
}
set figure "[sta::network_leaf_instance_count] leaf instances"
if {$physical > 0} {
  append figure " ($physical taps, fill and decap without timing)"
}
if {[llength $opaque] > 0} {
  append figure ", not linked to the slice netlist: [join $opaque {, }]"
}
if {[llength $unlinked] > 0} {
  append figure ", [llength $unlinked] without a cell: [join [lrange $unlinked 0 2] {, }]"
}
report [expr {[llength $opaque] == 0 && [llength $unlinked] == 0}] linked $figure

# PARASITICS
# The top's SPEF covers its own nets up to the slice pins, and the slice's is
# read once for each copy, under that copy's path.
if {$estimated} {
  report 0 annotated "not measured (development run without SPEF)"
} else {
  set spef_messages [capture {
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }]
  puts $spef_messages
  set strays [regexp -all -line {^Warning.* not found\.$} $spef_messages]

  # Drivers of nets without a load, such as the spare outputs, need no parasitics
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    report 0 annotated "not measured (report_parasitic_annotation gave no counts)"
  } else {
    set loaded {}
    foreach line [split $annotation \n] {
      if {![regexp {^ +(\S+)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0 || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
        lappend loaded $name
      }
    }
    set figure "[llength $loaded] loaded drivers unannotated, $partial partially ($listed listed)"
    if {[llength $loaded] > 0} {
      append figure ": [join [lrange $loaded 0 2] {, }]"
    }
    if {$strays > 0} {
      append figure ", $strays SPEF names not in the netlists"
    }
    report [expr {[llength $loaded] == 0 && $partial == 0 && $strays == 0}] annotated $figure
  }
}

# CONSTRAINTS
# The top's SDC, read once the parasitics are in, so that its port budgets
# count from the mean arrival of the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_HOLD) [dict get {func 0 shift 1} $mode]
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  report 0 clocks "ideal (development run)"
}

# The slice's SDC gives its banks 10% each way, as they have a typical view
# only. The top's SDC names only its register files, so the banks get it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# SLACK
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  report [expr {$worst >= 0}] $check [format "WNS %+.1f ps, TNS %.1f ps, %d endpoints failing" $worst $total $count]
}

# PATHS ACROSS THE SLICE BOUNDARY
# Through every pin of each slice copy but its clock
set channel [open $report_file w]
puts $channel "cge_top flat, mode $mode, corner $corner ($process), clocks $clocks"
puts $channel "top $::env(TOP_NETLIST), $top_spef"
puts $channel "slice $::env(SLICE_NETLIST), $slice_spef\n"
close $channel
foreach {side check} {max setup min hold} {
  set worst Inf
  set figures {}
  foreach slice $slices {
    set pins [lmap pin [get_pins $slice/*] {
      if {[get_full_name $pin] eq "$slice/core_clk"} continue
      set pin
    }]
    # One path for each path group, of which the worst is taken
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend figures "$slice none"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    set worst [expr {min($worst, $slack)}]
    lappend figures [format "%s %+.1f" $slice $slack]
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 >> $report_file
  }
  if {$worst == Inf} {
    report 0 crossing_$check "not measured (no path crosses a slice pin)"
  } else {
    report [expr {$worst >= 0}] crossing_$check [format "worst %+.1f ps (%s ps)" $worst [join $figures {, }]]
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file

finish
