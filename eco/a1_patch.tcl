# Sourced by eco/a1_slice.tcl and eco/a1_top.tcl, after open.tcl.
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
file mkdir $reports
set summary [open $reports/a1_eco.rpt w]

proc note {line} {
  global summary
  puts $summary $line
  flush $summary
  puts "a1_eco: $line"
}

# LOOKUPS
# Instances are found by their name up to the mapping suffix, so that
# "u_gradient.round_value_q[0]" finds u_gradient.round_value_q\[0\]$_SDFF_PP1_.
proc find_flop {name} {
  global block
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $escaped || [string first "$escaped\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "a1_eco: [llength $found] instances match $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "a1_eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc find_net {name} {
  global block
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "a1_eco: no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The loads of a net and of the non-inverting buffers behind it (BUF, and
# HB hold cells), which A0's repair stages put between a register and the
# logic that it feeds. In route-06's top both kind_q outputs reach their NOR2
# through a BUFx6f.
proc buffered_loads {net} {
  set loads {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach each $front {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  return $loads
}

# Nets of the fan-in of a register's D pin, to the given depth in cells
proc cone_nets {flop depth} {
  set nets [list [pin_net $flop D]]
  set front $nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set source [driver $net]
      if {$source eq "NULL" || [string match SDFH* [[[$source getInst] getMaster] getName]]} continue
      foreach input [input_nets [$source getInst]] {
        if {$input ni $nets} {
          lappend nets $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $nets
}

proc common {lists} {
  set result [lindex $lists 0]
  foreach other [lrange $lists 1 end] {
    set result [lmap item $result { expr {$item in $other ? $item : [continue]} }]
  }
  return $result
}

# The other polarity of a register output: the output of an inverter that
# the net drives, or the input of the inverter that drives it.
proc complement {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match INV* $master]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  set source [driver $net]
  if {$source ne "NULL" && [string match INV* [[[$source getInst] getMaster] getName]]} {
    return [pin_net [$source getInst] A]
  }
  error "a1_eco: net [$net getName] has no inverter on either side"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location {iterm} {
  return [centre [$iterm getInst]]
}

# STATE BEFORE
# The check of untouched wires compares against this DEF. The router
# markers of the input, the baseline for those of the result, come from
# eco/a1_drc.tcl in a session of their own.
proc record_before {} {
  global out_dir block cells_before pins_before
  write_def $out_dir/before.def
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

# EDITS
# Spares and their tie nets are dont_touch, which bars every connection
# change, so each edit lifts the flag for its own call only.
proc touch {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "a1_eco: net $name already exists"
  }
  return [odb::dbNet_create $block $name]
}

# SPARES
# Each group spare_g<N>_ holds one cell of every master. A patch cell is
# bound to a free spare of its own master, or of a master that does the
# same with inputs tied to the group's TIEHI or TIELO. A pin map gives, for
# each pin of the spare, the patch cell's pin or the tie.
set substitutes {
  NAND2x1 {NAND2x1 {A A B B Y Y} OAI22x1 {A1 A B1 B A2 lo B2 lo Y Y} AOI22x1 {A1 A A2 B B1 lo B2 lo Y Y}}
  NOR2x1  {NOR2x1 {A A B B Y Y} AOI22x1 {A1 A B1 B A2 hi B2 hi Y Y} OAI22x1 {A1 A A2 B B1 hi B2 hi Y Y}}
  INVx1   {INVx1 {A A Y Y} NAND2x1 {A A B hi Y Y} NOR2x1 {A A B lo Y Y} XOR2x1 {A A B hi Y Y}}
  BUFx2   {BUFx2 {A A Y Y} XOR2x1 {A A B lo Y Y}}
  XOR2x1  {XOR2x1 {A A B B Y Y}}
  AOI22x1 {AOI22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
  OAI22x1 {OAI22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
}

# A substitute costs this much more distance than an exact master, in um
set substitute_cost 2.0

# A spare is free while every input sits on its group's TIELO net and its
# output on no net.
proc free_spares {} {
  global block
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_g${group}_tie_lo")} {
        set free 0
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
        set free 0
      }
    }
    if {$free} {
      regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} master
      dict lappend spares $master [list $inst $group]
    }
  }
  return $spares
}

proc group_net {group kind} {
  return [find_net spare_g${group}_tie_$kind]
}

# PATCH NETLIST
# The mapped patch from eco/a1_map.tcl: cells with their pins' nets. Nets
# driven by the tie cells that Yosys adds for constants become hi and lo.
proc read_patch {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells [dict create]
  set ties [dict create]
  foreach {_ master name body} [regexp -all -inline {(\w+)_ASAP7_75t_L\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {_ pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      dict set pins $pin [string trim [string trimleft [string trim $net] \\]]
    }
    switch $master {
      TIEHIx1 { dict set ties [dict get $pins H] hi }
      TIELOx1 { dict set ties [dict get $pins L] lo }
      default { dict set cells $name [list $master $pins] }
    }
  }
  if {[regexp {\massign\M} $text]} {
    error "a1_eco: $path has assign statements, which have no cell to bind"
  }
  return [list $cells $ties]
}

# BINDING AND WIRING
# inputs: patch port -> A0 net. outputs: patch port -> list of A0 pins
# (iterms) to move onto the port's new net. Cells are bound one at a time, the one with
# most placed neighbours first, each to the nearest free spare that can
# stand for it, measured from the centre of its placed neighbours.
proc apply_patch {patch_netlist inputs outputs prefix} {
  global substitutes substitute_cost block dbu
  lassign [read_patch $patch_netlist] cells ties
  set spares [free_spares]
  set nets [dict create]
  dict for {port net} $inputs {
    dict set nets $port $net
  }

  # Points of each patch net that are already placed
  set points [dict create]
  dict for {port net} $inputs {
    set source [driver $net]
    if {$source ne "NULL"} {
      dict lappend points $port [location $source]
    }
  }
  dict for {port iterms} $outputs {
    foreach iterm $iterms {
      dict lappend points $port [location $iterm]
    }
  }

  set bound [dict create]
  set used {}
  while {[dict size $bound] < [dict size $cells]} {
    set best ""
    set best_count -1
    dict for {name cell} $cells {
      if {[dict exists $bound $name]} continue
      set count 0
      dict for {pin net} [lindex $cell 1] {
        if {[dict exists $points $net]} {
          incr count [llength [dict get $points $net]]
        }
      }
      if {$count > $best_count} {
        set best $name
        set best_count $count
      }
    }
    lassign [dict get $cells $best] master pins
    set xs {}
    set ys {}
    dict for {pin net} $pins {
      if {[dict exists $points $net]} {
        foreach point [dict get $points $net] {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] == 0} {
      error "a1_eco: patch cell $best has no placed neighbour"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

    set choice {}
    set choice_cost Inf
    set extra 0.0
    foreach {spare_master pin_map} [dict get $substitutes $master] {
      if {[dict exists $spares $spare_master]} {
        foreach spare [dict get $spares $spare_master] {
          lassign $spare inst group
          if {$inst in $used} continue
          lassign [centre $inst] sx sy
          set cost [expr {hypot($sx - $x, $sy - $y) / $dbu + $extra}]
          if {$cost < $choice_cost} {
            set choice [list $inst $group $pin_map $spare_master]
            set choice_cost $cost
          }
        }
      }
      set extra $substitute_cost
    }
    if {$choice eq ""} {
      error "a1_eco: no free spare can stand for patch cell $best ($master)"
    }
    lassign $choice inst group pin_map spare_master
    lappend used $inst
    dict set bound $best [list $inst $group $pin_map]
    lassign [centre $inst] sx sy
    dict for {pin net} $pins {
      dict lappend points $net [list $sx $sy]
    }
    note [format "cell %-6s %-8s -> %-22s %-8s %6.1f um from its neighbours" $best $master \
      [$inst getName] $spare_master [expr {hypot($sx - $x, $sy - $y) / $dbu}]]
  }

  # New nets for the patch's own nets and its outputs
  dict for {name cell} $cells {
    dict for {pin net} [lindex $cell 1] {
      if {![dict exists $nets $net] && ![dict exists $ties $net]} {
        dict set nets $net [new_net ${prefix}_[string trim [regsub -all {[^A-Za-z0-9]+} $net _] _]]
      }
    }
  }

  # Spare pins
  dict for {name binding} $bound {
    lassign $binding inst group pin_map
    set pins [lindex [dict get $cells $name] 1]
    foreach {spare_pin source} $pin_map {
      set iterm [$inst findITerm $spare_pin]
      if {$source in {hi lo}} {
        set net [group_net $group $source]
      } else {
        set patch_net [dict get $pins $source]
        if {[dict exists $ties $patch_net]} {
          set net [group_net $group [dict get $ties $patch_net]]
        } else {
          set net [dict get $nets $patch_net]
        }
      }
      if {[$iterm getNet] ne $net} {
        reconnect $iterm $net
      }
    }
  }

  # Loads moved onto the patch outputs
  dict for {port iterms} $outputs {
    foreach iterm $iterms {
      reconnect $iterm [dict get $nets $port]
    }
  }
  return $used
}

# The free spare of a master nearest to a point
proc nearest_spare {master x y} {
  global dbu
  set best NULL
  set best_distance Inf
  foreach spare [dict get [free_spares] $master] {
    set inst [lindex $spare 0]
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  note [format "spare %s is %.1f um from the centre of its pins" [$best getName] [expr {$best_distance / $dbu}]]
  return $best
}

# SCAN CHAINS
# The chain that a flop's scan input belongs to, found by walking back
# through flops, buffers and slices to a scan_in port.
proc chain_of {iterm} {
  global block
  set net [$iterm getNet]
  for {set steps 0} {$steps < 20000 && $net ne "NULL"} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [string map {\\ ""} [$bterm getName]] -> chain]} {
        return $chain
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set net [pin_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^scan_out\[(\d+)\]$} [string map {\\ ""} [[$source getMTerm] getName]] -> chain]} {
      return $chain
    } else {
      break
    }
  }
  error "a1_eco: no scan_in port behind [[$iterm getInst] getName]/SI"
}

# A clock net counts as an ungated leaf of the port when only buffers and
# inverters lie between it and the port.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

# The spare flop goes between two neighbouring flops of a core_clk chain
# (from -> to), at the hop that grows the chain's length least, on the
# ungated leaf that clocks one of the two, so that it shares their clock.
proc insert_flop {flop qn_net} {
  global block dbu
  set best {}
  set best_cost Inf
  lassign [centre $flop] fx fy
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set scan_input [$inst findITerm SI]
    set from_iterm [driver [$scan_input getNet]]
    if {$from_iterm eq "NULL"} continue
    set from [$from_iterm getInst]
    if {![string match SDFH* [[$from getMaster] getName]]} continue
    set leaf ""
    foreach candidate [list $inst $from] {
      set clock [pin_net $candidate CLK]
      if {[ungated_root $clock] eq "core_clk"} {
        set leaf $clock
        break
      }
    }
    if {$leaf eq ""} continue
    lassign [location $scan_input] tx ty
    lassign [location $from_iterm] ax ay
    set cost [expr {hypot($fx - $ax, $fy - $ay) + hypot($tx - $fx, $ty - $fy) - hypot($tx - $ax, $ty - $ay)}]
    if {$cost < $best_cost} {
      set best [list $from $inst $leaf]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "a1_eco: no core_clk chain hop with an ungated leaf"
  }
  lassign $best from to leaf
  set chain [chain_of [$to findITerm SI]]

  reconnect [$flop findITerm CLK] $leaf
  reconnect [$flop findITerm SE] [pin_net $to SE]
  reconnect [$flop findITerm SI] [pin_net $to SI]
  reconnect [$to findITerm SI] $qn_net
  note "flop [$flop getName]: clock [$leaf getName], scan chain $chain between [$from getName] and [$to getName], [format %.1f [expr {$best_cost / $dbu}]] um longer"
  return $chain
}

# The A0 chain report with one flop more on the chain that took the spare
proc write_chains {a0_report a1_report chain} {
  set in [open $a0_report]
  set lines [split [string trimright [read $in]] \n]
  close $in
  set out [open $a1_report w]
  set found 0
  foreach line $lines {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)(\s.*)$} $line -> number domain flops rest] && $number == $chain} {
      set line [format "%-6s %-9s %7d%s" $number $domain [expr {$flops + 1}] $rest]
      note "scan chain $chain: $flops flops in A0, [expr {$flops + 1}] in A1"
      set found 1
    }
    puts $out $line
  }
  close $out
  if {!$found} {
    error "a1_eco: chain $chain is not in $a0_report"
  }
}

# The box in um around a net's pins and the points of its wire, 5 um wider
# on every side, for the router's check before and after (eco/a1_drc.tcl).
# One decoder serves every net, as in eco_route.tcl.
set decoder [odb::dbWireDecoder]
proc net_box {net} {
  global decoder dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set margin [expr {5 * $dbu}]
  return [format "%.3f %.3f %.3f %.3f" [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
}

# M1 OF THE OLD VIAS
# Every layer below M2 must stay as in A0, but an old V1 via's M1 enclosure
# can reach past the end of its pin, and the reroute removes the via. Its
# M1 rectangle goes back as a patch on the wire of the net that its pin
# belongs to now (a1_splice.tcl adds it), so that M1 keeps every shape.
# The new vias are held inside their pins by a1_route.tcl.
proc old_via_patches {net owners} {
  global decoder block pins_before
  set patches {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $patches
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      set owner ""
      foreach pin [dict get $pins_before [$net getName]] {
        lassign $pin inst_name mterm_name
        if {$inst_name eq "PORT"} continue
        set iterm [[$block findInst $inst_name] findITerm $mterm_name]
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          if {[$layer getName] eq "M1" && $x >= [$rect xMin] && $x <= [$rect xMax] &&
              $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set owner [[$iterm getNet] getName]
          }
        }
      }
      if {$owner eq "" || ![dict exists $owners $owner]} {
        error "a1_eco: the V1 via of [$net getName] at ($x, $y) is on no pin of a rerouted net"
      }
      lappend patches [list $owner $x $y [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $patches
}

# NETS TO REROUTE
# A net is rerouted when it is new or one of its pins was added or removed.
# Every instance must keep its master, place and orientation.
proc finish {used} {
  global block out_dir cells_before pins_before summary
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  if {$moved > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "a1_eco: $moved instances changed master or place, or the count changed"
  }
  note "instances: [llength [$block getInsts]], as in A0, with the same masters and places"

  set reroute {}
  set after [dict create]
  foreach net [signal_nets] {
    set name [$net getName]
    dict set after $name 1
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend reroute $net
    }
  }
  set removed [lmap name [dict keys $pins_before] {
    if {[dict exists $after $name]} continue
    set name
  }]
  set owners [dict create]
  foreach net $reroute {
    dict set owners [$net getName] 1
  }
  set patches [open $out_dir/m1_patches.txt w]
  set patch_count 0
  foreach net $reroute {
    if {[dict exists $pins_before [$net getName]]} {
      foreach patch [old_via_patches $net $owners] {
        puts $patches $patch
        incr patch_count
      }
    }
  }
  close $patches
  note "old V1 vias kept as M1 patches: $patch_count"

  set boxes [open $out_dir/drc_boxes.txt w]
  foreach net $reroute {
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "a1_eco: net [$net getName] has a nondefault rule, which the splice does not restore"
    }
    puts $boxes [net_box $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  close $boxes
  note "nets: [llength $reroute] to reroute, [llength $removed] removed"
  set file [open $out_dir/reroute.nets w]
  foreach net $reroute {
    puts $file [$net getName]
    puts $summary "reroute [$net getName]"
  }
  close $file
  set file [open $out_dir/removed.nets w]
  foreach name $removed {
    puts $file $name
  }
  close $file
  set file [open $out_dir/spares.txt w]
  foreach inst $used {
    puts $file [$inst getName]
  }
  close $file

  connect_supplies
  write_db $::env(STAGE_OUT)
  write_def [file rootname $::env(STAGE_OUT)].def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file rootname $::env(STAGE_OUT)].v
  close $summary
}
