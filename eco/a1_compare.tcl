# Run with yosys -c. Registers, macros and slices are cut into
# inputs and outputs, so that ABC proves only combinational pairs.

# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "a1_compare: $name is not set"
  }
  return $default
}
set gold_netlist [setting COMPARE_GOLD]
set gate_netlist [setting COMPARE_GATE]
set top [setting COMPARE_TOP]
set boxes [setting COMPARE_BOXES " "]
set hold [setting COMPARE_HOLD " "]
set ignore [setting COMPARE_IGNORE " "]
set rename_pairs [setting COMPARE_RENAME " "]
set strict [setting COMPARE_STRICT 0]
set out_dir [setting COMPARE_OUT]
file mkdir $out_dir

# CELL MODELS
# The clock gates have no function in the Liberty files. Each is read as
# CLK & (ENA | SE), the clock that it passes, so that a register's clock
# compares as the root clock and its enable. As boxes they were cut points
# named after the instance, and the top's copies of a gate (cts.tcl), on the
# same clock and enable, matched nothing in the gold.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set gates {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
  set seq $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  yosys read_liberty -ignore_miss_func $seq
  set file [open $seq]
  set text [read $file]
  close $file
  foreach {_ cell} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    append gates "module $cell (input CLK, input ENA, input SE, output GCLK); assign GCLK = CLK & (ENA | SE); endmodule\n"
  }
}
set file [open $out_dir/clock_gates.v w]
puts -nonewline $file $gates
close $file
yosys read_verilog $out_dir/clock_gates.v
foreach box $boxes {
  yosys read_liberty -lib $box
}

# NETLISTS
# Registers are matched by instance name, with the mapping suffix ($_DFF_P_,
# $_SDFF_PP0_), which follows the reset and enable that synthesis found,
# made the same ($reg). A register that synthesis left unnamed (_41152_) is
# matched through the net on its D pin, between the gate's own synthesized
# netlist (COMPARE_GATE_SYNTH) and the gold.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc unnamed_registers {text} {
  set found [dict create]
  foreach {_ name data} [regexp -all -inline {DFFHQNx\d_ASAP7_75t_\w+ (_\d+_) \(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\)} $text] {
    dict set found [string trim $data] $name
  }
  return $found
}

proc normalized {text} {
  regsub -all {\$_[A-Z]*DFF[A-Z]*_[PN01]+_ } $text {$reg } text
  return $text
}

set gold_text [read_text $gold_netlist]
set gate_text [read_text $gate_netlist]
set gold_unnamed [unnamed_registers $gold_text]
set gate_unnamed [unnamed_registers [read_text [setting COMPARE_GATE_SYNTH $gate_netlist]]]
set map {}
set gold_map {}
dict for {data name} $gate_unnamed {
  if {[dict exists $gold_unnamed $data]} {
    set gold_name [dict get $gold_unnamed $data]
    lappend map " $name (" " \\$gold_name\$reg ("
    lappend gold_map " $gold_name (" " \\$gold_name\$reg ("
  }
}

# A register of the gate that stands for one of the gold, such as a spare
# flop, takes the gold register's name.
foreach {gate_name gold_name} $rename_pairs {
  lappend map " $gate_name (" " \\$gold_name\$reg ("
}
set gate_text [string map $map [normalized $gate_text]]
set gold_text [string map $gold_map [normalized $gold_text]]
foreach side {gold gate} {
  set file [open $out_dir/$side.v w]
  puts -nonewline $file [set ${side}_text]
  close $file
}

yosys read_verilog $out_dir/gold.v
yosys rename $top gold
yosys read_verilog $out_dir/gate.v
yosys rename $top gate
yosys flatten gold gate

# Ports held at a constant, such as scan_en in the functional mode
foreach {port value} $hold {
  foreach side {gold gate} {
    yosys delete -port $side/$port
    yosys cd $side
    yosys connect -nounset -set $port $value
    yosys cd
  }
}

# CUT POINTS
# Only register states and ports keep their names, so that each cut point
# is named after its register or box.
foreach side {gold gate} {
  yosys rename -hide $side/w:* $side/w:*.IQN $side/x:* %u %d
}
yosys expose -evert gold gate
yosys expose -evert-dff gold gate
yosys splitnets -ports gold gate
yosys opt_clean gold gate

proc ports {side direction} {
  global out_dir
  yosys tee -q -o $out_dir/ports.txt select -list $side/$direction:*
  set file [open $out_dir/ports.txt]
  set names {}
  foreach line [split [string trim [read $file]] \n] {
    lappend names [string range $line [string length $side/] end]
  }
  close $file
  return [lsort $names]
}

proc ignored {name} {
  global ignore
  foreach pattern $ignore {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# An input on one side only is added, unconnected, to the other. An output
# on one side only, or ignored, is left out of the comparison.
set report [open $out_dir/compare.rpt w]
set missing 0
foreach side {gold gate} other {gate gold} {
  set theirs [ports $other i]
  foreach name [ports $side i] {
    if {$name ni $theirs} {
      yosys cd $other
      yosys add -input $name 1
      yosys cd
    }
  }
  set theirs [ports $other o]
  foreach name [ports $side o] {
    if {[ignored $name]} {
      yosys delete -port $side/$name
    } elseif {$name ni $theirs} {
      puts $report "$side only: $name"
      yosys delete -port $side/$name
      if {$side eq "gold"} {
        incr missing
      }
    }
  }
}

# MITER
# One output for each pair, high where they differ. The AIG is swept by ABC
# and every output not reduced to a constant 0 is a difference.
set compared [ports gold o]
yosys miter -equiv -flatten -make_outcmp gold gate miter
yosys hierarchy -top miter
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys write_aiger -symbols $out_dir/miter.aig
exec yosys-abc -c "read_aiger $out_dir/miter.aig; strash; dc2; fraig -C 100000; write_blif $out_dir/swept.blif" \
  > $out_dir/abc.log 2>@1

# A constant output is written as a .names line with no inputs, and its
# cover line is 1 where the pair is proved equal.
set file [open $out_dir/swept.blif]
set lines [split [string map {"\\\n" " "} [read $file]] \n]
close $file
set outputs {}
set proved [dict create]
foreach line $lines next [lrange $lines 1 end] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq ".outputs"} {
    lappend outputs {*}[lrange $words 1 end]
  } elseif {[lindex $words 0] eq ".names" && [llength $words] == 2 && [string trim $next] eq "1"} {
    dict set proved [lindex $words 1] 1
  }
}
if {[llength $outputs] == 0} {
  error "a1_compare: no outputs in $out_dir/swept.blif"
}

set differ 0
foreach output $outputs {
  if {![string match cmp_* $output] || [dict exists $proved $output]} continue
  puts $report "differ: [string range $output 4 end]"
  incr differ
}
set summary "[llength $compared] points compared, $differ differ or unproven, $missing gold outputs missing"
puts $report $summary
close $report
puts "a1_compare: $summary"
if {$strict && ($differ > 0 || $missing > 0)} {
  error "a1_compare: the netlists are not equivalent (see $out_dir/compare.rpt)"
}
