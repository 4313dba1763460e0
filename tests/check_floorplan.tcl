set level $::env(CHECK_LEVEL)

# Global placement leaves cells off the rows and within reach of the halos
# until legalization, so a database from before it has only its macros
# held to their keep-outs.
set legalized 1
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  set legalized 0
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

proc overlap {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

# TARGETS
# Halo in um, utilization bounds and top routing layer, per level
if {$level eq "slice"} {
  set halo_um 2.0
  set sized_target 0.54
  set placed_limit 0.80
  set top_layer M5
} else {
  set halo_um 1.08
  set sized_target 0.53
  set placed_limit 0.85
  set top_layer M7
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ROUTING LAYERS
set max_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $max_level} {
  fail "routing layers end at level [$block getMaxRoutingLayer], not $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# KEEP-OUTS
# Every macro has its halo, and no standard cell reaches into one
set keepouts {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$macro getName] has no halo"
    continue
  }
  set expected [expr {round($halo_um * $dbu)}]
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {$side != $expected} {
      fail "macro [$macro getName] has a halo of [um $side] um, not $halo_um"
      break
    }
  }
  set box [$macro getBBox]
  lappend keepouts [list $macro \
    [expr {[$box xMin] - $expected}] [expr {[$box yMin] - $expected}] \
    [expr {[$box xMax] + $expected}] [expr {[$box yMax] + $expected}]]
}
if {$legalized} {
  foreach cell $cells {
    set box [$cell getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x0 y0 x1 y1
      if {[overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x0 $y0 $x1 $y1]} {
        fail "cell [$cell getName] lies in the halo of [$macro getName]"
      }
    }
  }
}

# MACRO ORIENTATION
# A bank's or buffer's pin edge faces the middle of its region. The slices
# stand R0 west of the centre and MY east of it.
proc pin_side {inst} {
  set box [$inst getBBox]
  set mid [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2 < $mid ? "west" : "east"}]
    }
  }
  return none
}

if {$level eq "slice"} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    set facing [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
    if {[pin_side $macro] ne $facing} {
      fail "bank [$macro getName] ([$macro getOrient]) has its pins on the [pin_side $macro], not facing the centre"
    }
  }
} else {
  set slices [lsort -integer -index 1 [lmap macro $macros {
    if {[[$macro getMaster] getName] ne "cge_slice"} continue
    list $macro [[$macro getBBox] xMin]
  }]]
  if {[llength $slices] != 4} {
    fail "found [llength $slices] slices, not 4"
  } else {
    foreach entry $slices name {u_slice0 u_slice1 u_slice2 u_slice3} orientation {R0 R0 MY MY} {
      set slice [lindex $entry 0]
      if {[$slice getName] ne $name} {
        fail "slice [$slice getName] stands where $name should"
      }
      if {[$slice getOrient] ne $orientation} {
        fail "slice [$slice getName] is [$slice getOrient], not $orientation"
      }
    }
    set centre_x0 [[[lindex $slices 1 0] getBBox] xMax]
    set centre_x1 [[[lindex $slices 2 0] getBBox] xMin]
    set middle [expr {($centre_x0 + $centre_x1) / 2}]
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "cge_slice"} {
        continue
      }
      set box [$macro getBBox]
      if {[$box xMin] < $centre_x0 || [$box xMax] > $centre_x1} {
        fail "buffer [$macro getName] lies outside the centre"
      }
      set facing [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
      if {[pin_side $macro] ne $facing} {
        fail "buffer [$macro getName] ([$macro getOrient]) has its pins on the [pin_side $macro], not facing the middle"
      }
    }
    set west_width [expr {[[[lindex $slices 0 0] getBBox] xMin] - [$core xMin]}]
    if {$west_width > 10 * $dbu} {
      fail "west strip is [um $west_width] um wide, more than 10"
    }
    foreach pair {{0 1} {2 3}} {
      set gap [expr {[[[lindex $slices [lindex $pair 1] 0] getBBox] xMin] - [[[lindex $slices [lindex $pair 0] 0] getBBox] xMax]}]
      if {$gap > 10 * $dbu} {
        fail "channel between slices $pair is [um $gap] um, more than 10"
      }
    }
  }
}

# PIN SIDES
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  return inside
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  if {$level eq "slice"} {
    set expected east
  } elseif {[string match fab_* $name]} {
    set expected south
  } elseif {[string match tod_* $name]} {
    set expected west
  } else {
    set expected north
  }
  if {[edge_of $bterm] ne $expected} {
    fail "port $name is on the [edge_of $bterm] edge, not $expected"
  }
}

# UTILIZATION
# Sized from the synthesized netlist, and bounded once placed
proc row_area {x0 y0 x1 y1} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

proc cell_area {x0 y0 x1 y1} {
  global cells
  set area 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set master [$cell getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

set summary_file [file join [file dirname $::env(CHECK_DB)] synth_summary.rpt]
if {![file exists $summary_file]} {
  fail "no synthesis summary beside the database ($summary_file)"
} else {
  set handle [open $summary_file]
  regexp {standard-cell area \(um2\)\s+([0-9.]+)} [read $handle] -> synth_area
  close $handle
  set synth_area [expr {$synth_area * $dbu * $dbu}]
  if {$level eq "slice"} {
    set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  } else {
    set region [list $centre_x0 [$core yMin] $centre_x1 [$core yMax]]
  }
  set sized [expr {$synth_area / [row_area {*}$region]}]
  if {abs($sized - $sized_target) > 0.02} {
    fail [format "synthesized cells fill %.1f%% of the rows, not %.0f%%" [expr {100 * $sized}] [expr {100 * $sized_target}]]
  }
  set placed [expr {[cell_area {*}$region] / [row_area {*}$region]}]
  if {$placed > $placed_limit} {
    fail [format "placed cells fill %.1f%% of the rows, more than %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_limit}]]
  }
  puts [format "utilization: %.1f%% at synthesis, %.1f%% placed" [expr {100 * $sized}] [expr {100 * $placed}]]
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, and holds
# flops of one clock domain. Every scan flop but the spares is in a chain.
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {![dict exists $clock_ports $key]} {
    dict set clock_ports $key [trace_clock $net]
  }
  return [dict get $clock_ports $key]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The load that continues a chain: a flop's SI or a slice's scan_in, found
# through any buffers that repair put on the way
proc next_in_chain {net chain} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set buffers {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || $pin eq "scan_in\[$chain\]"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $buffers
  }
  return NULL
}

proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set buffers {}
    foreach current $frontier {
      if {[lsearch -exact [$current getBTerms] $port] >= 0} {
        return 1
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $buffers
  }
  return 0
}

set chains [expr {$level eq "slice" ? {0 1 2 3} : {0 1 2 3 4}}]
set chained {}
set lengths {}
foreach chain $chains {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $finish eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$start getNet]
  set length 0
  set domains {}
  set ended 0
  set last ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    if {[reaches_port $net $finish]} {
      set ended 1
      break
    }
    set iterm [next_in_chain $net $chain]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr length
      set last [$inst getName]
      dict set chained $last $chain
      dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  if {[string match *stage1_q* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
  }
  if {$length == 0} {
    fail "chain $chain holds no flop"
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain mixes clock domains: [dict keys $domains]"
  }
  set expected_domain [expr {$chain == 4 ? "tod_clk" : "core_clk"}]
  if {[dict size $domains] == 1 && [lindex [dict keys $domains] 0] ne $expected_domain} {
    fail "chain $chain runs on [dict keys $domains], not $expected_domain"
  }
  dict set lengths $chain $length
  puts "scan chain $chain: $length flops on [dict keys $domains]"
}
set core_lengths [lmap chain {0 1 2 3} {expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains are unbalanced: $core_lengths"
}
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]] && ![$cell isDoNotTouch] &&
      ![dict exists $chained [$cell getName]]} {
    fail "scan flop [$cell getName] is in no chain"
  }
}

# CORE_CLK LOGIC IN THE CENTRE
# At the top, every register and clock gate on core_clk but the spares lies
# in the centre, between slices 1 and 2, where global placement's fence
# keeps them (global_place.tcl).
if {$level eq "top" && $legalized} {
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master] || [string match spare_g* [$cell getName]]} {
      continue
    }
    set clock [$cell findITerm CLK]
    if {$clock eq "NULL" || [clock_port [$clock getNet]] ne "core_clk"} {
      continue
    }
    set box [$cell getBBox]
    if {[$box xMin] < $centre_x0 || [$box xMax] > $centre_x1} {
      set kind [expr {[string match ICG* $master] ? "clock gate" : "register"}]
      fail "core_clk $kind [$cell getName] lies outside the centre, at x = [um [$box xMin]] um"
    }
  }
}

# SPARES
# Groups of at least 3% of the instances, every row point within 20 um of a
# group, inputs tied, and each spare flop's clock held by its group's TIELO.
# Spares go in after global placement, so a database from before has none.
if {$legalized} {
  set groups {}
  foreach cell $cells {
    if {[regexp {^(spare_g[0-9]+)_} [$cell getName] -> group]} {
      dict lappend groups $group $cell
    }
  }
  set spare_count [llength [concat {*}[dict values $groups]]]
  if {$spare_count < 0.03 * [llength $cells]} {
    fail [format "spares are %d of %d instances, under 3%%" $spare_count [llength $cells]]
  }

  dict for {group members} $groups {
    foreach spare $members {
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          fail "spare [$spare getName] has its [[$iterm getMTerm] getName] input open"
        }
      }
      if {![string match SDFH* [[$spare getMaster] getName]]} {
        continue
      }
      set clock_net [[$spare findITerm CLK] getNet]
      set held 0
      if {$clock_net ne "NULL"} {
        foreach driver [$clock_net getITerms] {
          if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]
              && [string match ${group}_* [[$driver getInst] getName]]} {
            set held 1
          }
        }
      }
      if {!$held} {
        fail "spare flop [$spare getName] has a clock pin that its group's TIELO does not hold"
      }
    }
  }

  set centres {}
  dict for {group members} $groups {
    set box [[lindex $members 0] getBBox]
    lappend centres [list [$box xMin] [$box yMin]]
  }
  set reach [expr {20.0 * $dbu}]
  set step [expr {2 * $dbu}]
  set far 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set near 0
      foreach centre $centres {
        lassign $centre cx cy
        if {hypot($x - $cx, $y - $cy) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr far
        if {$far <= 5} {
          fail "row point ([um $x], [um $y]) lies more than 20 um from every spare group"
        }
      }
    }
  }
}

# VERDICT
# At most five messages of each kind
set shown {}
foreach failure $failures {
  set kind [lrange [split $failure] 0 1]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 5} {
    puts "FAIL $failure"
  } elseif {[dict get $shown $kind] == 6} {
    puts "FAIL ... more like the above"
  }
}
if {[llength $failures] > 0} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: passed"
