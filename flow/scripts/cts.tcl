source [file join [file dirname [info script]] open.tcl]

# MEMORY CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers, which costs hold buffers on every memory input.
# Their clock pins leave the net for the build and go on the nearest leaf of
# the register tree after it.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins held off the tree: [llength $memory_pins]"

# SPARE FLOPS
# A dont_touch flop stops the tree builder, so the spares are released for
# the build. Their clock pins are tied low and stay off the tree.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# CLOCK TREE
# The platform's clock wire estimate is 51 ohm/um, but the tree runs on M4
# and above, and M5 has 19.
set clock_layers [expr {$level eq "slice" ? "M4-M5" : "M4-M7"}]
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

foreach inst $held {
  $inst setDoNotTouch 1
}

# MEMORY CLOCK LEAVES
# Leaf nets are found from each clock root through the tree's buffers only,
# so that no memory lands behind a clock gate.
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set frontier [list [$block findNet $root_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

set leaves_by_root {}
foreach entry $memory_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_nets $root_name]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves_by_root $root_name] {
    lassign [driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which the built
# tree has now moved.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

# SETUP REPAIR
# As at placement, scan_en and scan_mode are held low while setup is repaired.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]

# HOLD REPAIR
# Both modes at once, with the scan ports free, so that shift paths are
# repaired too. The margin covers flat timing's worse hold inside a block.
repair_timing -hold -hold_margin 10

detailed_placement -max_displacement {20 10}
check_placement -verbose
connect_supplies
report_design_area

write_db $::env(STAGE_OUT)
