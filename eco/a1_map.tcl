# Run with yosys -c. Maps an A1 patch module onto the masters of the spare
# groups, so that each mapped cell can be bound to a spare.
set source $::env(PATCH_SOURCE)
set top $::env(PATCH_TOP)
set out_dir $::env(PATCH_DIR)
file mkdir $out_dir

# SPARE LIBRARY
# The slow LVT views of the spare masters, cut out of the kit's files into
# one library, so that ABC can choose nothing else. TIEHI, TIELO and the
# scan flop are bound by the ECO script itself.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set masters {
  SIMPLE_LVT_SS_nldm_211120.lib.gz {NAND2x1 NOR2x1 XOR2x1}
  INVBUF_LVT_SS_nldm_220122.lib.gz {INVx1 BUFx2}
  AO_LVT_SS_nldm_211120.lib.gz     {AOI22x1}
  OA_LVT_SS_nldm_211120.lib.gz     {OAI22x1}
}
set header ""
set cells ""
foreach {file names} $masters {
  set text [exec zcat $lib_dir/asap7sc7p5t_$file]
  if {$header eq ""} {
    set header [string range $text 0 [expr {[string first "\n  cell (" $text] - 1}]]
  }
  foreach name $names {
    set start [string first "cell (${name}_ASAP7_75t_L)" $text]
    if {$start < 0} {
      error "a1_map: ${name}_ASAP7_75t_L is not in $file"
    }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    append cells "  [string range $text $start $index]\n"
  }
}
set spare_lib $out_dir/spare_masters.lib
set file [open $spare_lib w]
puts $file "$header\n$cells\}"
close $file

# MAPPING
# A patch may instantiate the spare masters itself, which ABC then leaves.
yosys read_liberty -lib $spare_lib
yosys read_verilog -sv $source
yosys synth -flatten -top $top
yosys abc -liberty $spare_lib
yosys opt_clean -purge
yosys splitnets -ports
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys tee -o $out_dir/$top.stat stat -liberty $spare_lib
yosys write_verilog -noattr -noexpr $out_dir/$top.v
