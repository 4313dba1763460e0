source [file join [file dirname [info script]] open.tcl]

# CLOCK DOMAINS
set clock_ports {}

# A flop's domain is the clock port reached by walking back through clock
# gates, buffers and inverters.
# Flops share their clock nets, so each net's answer is kept.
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
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop fed from another domain or straight from a port is taken as a
# synchronizer's first stage, and so is every stage1_q of cge_sync and
# cge_reset_sync. No chain may end on one.
proc first_stage {flop domain} {
  if {[string match *stage1_q* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_port [[$inst findITerm CLK] getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain element is {input_iterm output_iterm}: SI and QN of a flop, or the
# scan_in and scan_out pins of a slice for chain i.
proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set base "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set name $base
    for {set n 0} {[$block findNet $name] ne "NULL"} {incr n} {
      set name ${base}_$n
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan outputs low, through a buffer each, and the slices' scan
# inputs to a constant. An old connection that is left without a load is
# removed, with the buffer or tie cell that drove it.
proc release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    release $upstream
  }
}

proc link_to {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    release $old
  }
  $iterm connect $net
}

proc port_to {port_name net} {
  global block
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  release $old
  $bterm connect $net
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    puts "Warning: [$inst getName] has no traceable clock and stays out of the chains"
    continue
  }
  dict lappend domains $port $inst
}

# CHAINS PER DOMAIN
# Slice: four core_clk chains. Top: four core_clk chains that go on through
# chain i of slices 0 to 3, and one tod_clk chain.
if {$level eq "slice"} {
  set chain_plan {core_clk {0 1 2 3}}
} else {
  set chain_plan {core_clk {0 1 2 3} tod_clk {4}}
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cge_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain flops "first ... last"]

foreach {domain chains} $chain_plan {
  set flops [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : {}}]
  if {[llength $flops] == 0 && $level eq "slice"} {
    error "No scan flops on $domain"
  }

  # Horizontal bands of equal count, taken in the order of the chains' scan_in pins
  set by_y [lsort -integer -index 2 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set count [llength $chains]
  set pin_order [lsort -integer -index 1 [lmap chain $chains {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    list $chain [[$pin getBBox] yMin] [[$pin getBBox] xMin]
  }]]

  set start 0
  for {set band 0} {$band < $count} {incr band} {
    lassign [lindex $pin_order $band] chain pin_y pin_x
    set size [expr {([llength $by_y] - $start) / ($count - $band)}]
    set members [lrange $by_y $start [expr {$start + $size - 1}]]
    incr start $size

    # Strips of the band in turn, each in x, starting on the side of the
    # scan_in pin. An even count brings the chain back to that side. With the
    # band in two halves, the hops between flops of similar x jumped up to
    # half the band's height (11 um in the slice), and extraction found 23 SI
    # pins over the slew limit (route-04). A strip of about 2.4 um keeps the
    # expected hop shortest at the slice's flop density.
    set ys [lmap m $members {lindex $m 2}]
    set xs [lmap m $members {lindex $m 1}]
    set height [expr {[llength $ys] ? double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu : 0}]
    set strips [expr {max(2, 2 * round($height / 4.8))}]
    set mid_x [expr {[llength $xs] ? ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 : 0}]
    set forward [expr {$pin_x < $mid_x}]
    set ordered {}
    set taken 0
    for {set strip 0} {$strip < $strips} {incr strip} {
      set share [expr {([llength $members] - $taken) / ($strips - $strip)}]
      set row [lrange $members $taken [expr {$taken + $share - 1}]]
      incr taken $share
      if {$forward} {
        lappend ordered {*}[lsort -integer -index 1 $row]
      } else {
        lappend ordered {*}[lsort -integer -decreasing -index 1 $row]
      }
      set forward [expr {!$forward}]
    }
    set ordered [lmap m $ordered {lindex $m 0}]

    # Move a first stage away from the end
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
      if {![first_stage [lindex $ordered $last] $domain]} {
        break
      }
    }
    if {$last < [llength $ordered] - 1} {
      set safe [lindex $ordered $last]
      set ordered [concat [lreplace $ordered $last $last] [list $safe]]
    }

    set elements [lmap flop $ordered {list [$flop findITerm SI] [$flop findITerm QN]}]
    if {$level eq "top" && $domain eq "core_clk"} {
      foreach slice $slices {
        lappend elements [list [$slice findITerm "scan_in\[$chain\]"] [$slice findITerm "scan_out\[$chain\]"]]
      }
    }
    if {[llength $elements] == 0} {
      error "Chain $chain on $domain is empty"
    }

    # Stitch
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach element $elements {
      lassign $element scan_input scan_output
      link_to $scan_input $net
      set net [output_net $scan_output]
    }
    port_to "scan_out\[$chain\]" $net

    set first [[lindex $elements 0 0] getInst]
    set end [[lindex $elements end 1] getInst]
    puts $report [format "%-6s %-9s %7d  %s ... %s" $chain $domain [llength $ordered] [$first getName] [$end getName]]
  }
}
close $report
puts [exec cat $::env(BUILD_DIR)/scan_chains.rpt]

write_db $::env(STAGE_OUT)
