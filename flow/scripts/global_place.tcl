source [file join [file dirname [info script]] open.tcl]

# TARGET DENSITY
# At a target of 0.8 the top's scale lanes packed toward the fabric pins that
# feed them, and the centre's south half started at 69% while the north half
# held 54%. A target just above the centre's mean fill spreads them over
# both halves.
set density 0.65

# CENTRE FENCE
# The top's core_clk logic is placed in the centre, so that its clock tree
# stays there. Left free, the time base's core half followed the ToD pins into
# the west strip and the channel beside slice 0, up to 200 um from the clock
# root, and its registers came out 70 ps behind the mean (route-03). The
# placer's own fences failed here (GPL-0302 with a negative free area, then
# GPL-0305), so the strip and the channels are blocked while it runs, and
# the tod_clk side is moved into the strip after it.
set outside {}
if {$level eq "top"} {
  set core [$block getCoreArea]
  set halo [expr {round(1.08 * $dbu)}]
  set edges [list [$core xMin]]
  foreach box [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cge_slice"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]] {
    lappend edges {*}$box
  }
  lappend edges [$core xMax]
  foreach {from to} [list [lindex $edges 0] [lindex $edges 1] [lindex $edges 2] [lindex $edges 3] \
      [lindex $edges 6] [lindex $edges 7]] {
    lappend outside [odb::dbBlockage_create $block $from [$core yMin] $to [$core yMax]]
  }
  set west_strip [list [$core xMin] [expr {[lindex $edges 1] - $halo}]]
}

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $density

# PINS
source [file join [file dirname [info script]] pins_$level.tcl]

# PORT BUFFERS
# Added before placement, so that the placer spreads the rest around them.
# Added at repair, the top's fabric port buffers alone took 3% of the
# centre's south half on top of its placed logic.
#
# Every input of the top has a minimum delay of 0 at the registers' mean
# clock arrival, so a register at the mean still needs about 15 ps more than
# a plain buffer gives at FF, and hold repair put one or two more cells on
# each of the 610 fabric and queue inputs (cts-02). The top's input buffers
# are HB4 delay cells instead, which the 310 ps input budget leaves room for.
if {$level eq "top"} {
  set delay_cell [get_lib_cells HB4xp67_ASAP7_75t_L]
  unset_dont_use $delay_cell
  buffer_ports -inputs -buffer_cell HB4xp67_ASAP7_75t_L
  set_dont_use $delay_cell
  buffer_ports -outputs
} else {
  buffer_ports
}

# PLACEMENT
# scan_en and scan_mode are held low in func mode, as sign-off times it, so
# that the timing-driven weights go to the func paths. The scan_en tree is
# built at repair.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_placement -density $density -routability_driven -timing_driven
unset_case_analysis [get_ports {scan_en scan_mode}]

# TOD_CLK SIDE
# Registers and clock gates on tod_clk, with the gates and port buffers that
# feed only them,
# go to the middle of the west strip at their own height. Detailed placement
# legalizes them later.
proc tod_registers {} {
  set block [ord::get_db_block]
  set found {}
  set frontier [list [[$block findBTerm tod_clk] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          dict set found [$inst getName] $inst
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          dict set found [$inst getName] $inst
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc feeds_only {inst cells} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && ![dict exists $cells [[$sink getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

if {$level eq "top"} {
  foreach blockage $outside {
    odb::dbBlockage_destroy $blockage
  }
  set tod [tod_registers]
  set frontier [dict values $tod]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} continue
          set driver [$source getInst]
          set master [[$driver getMaster] getName]
          if {[dict exists $tod [$driver getName]] || [regexp {^(SDF|DFF|ICG)} $master] || [[$driver getMaster] isBlock]} continue
          if {[feeds_only $driver $tod]} {
            dict set tod [$driver getName] $driver
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  set strip_x [expr {([lindex $west_strip 0] + [lindex $west_strip 1]) / 2}]
  dict for {name inst} $tod {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$strip_x - [[$inst getMaster] getWidth] / 2}] $y
  }
  puts "tod_clk side: [dict size $tod] cells moved into the west strip"
}

connect_supplies

write_db $::env(STAGE_OUT)
