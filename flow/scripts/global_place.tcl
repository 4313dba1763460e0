source [file join [file dirname [info script]] open.tcl]

# TARGET DENSITY
# At a target of 0.8 the top's scale lanes packed toward the fabric pins that
# feed them, and the centre's south half started at 69% while the north half
# held 54%. A target just above the centre's mean fill spreads them over
# both halves.
set density 0.65

# TOD_CLK SIDE
# Registers and clock gates on tod_clk, with the gates and port buffers that
# feed only them. They are found from the netlist alone, before placement.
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

proc tod_side {} {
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
  return $tod
}

# CENTRE FENCE
# The top's core_clk logic is placed in the centre, so that its clock tree
# stays there. Left free, the time base's core half followed the ToD pins into
# the west strip and the channel beside slice 0, up to 200 um from the clock
# root, and its registers came out 70 ps behind the mean (route-03). With the
# strip and channels merely blocked, global placement left five flags of
# slice 3 over slice 2, pulled toward slice 3's pins (the density penalty
# over a macro is soft), and the legalizer put them in the east channel,
# 100 um from the centre's tree: they made the top-to-slice skew's tail
# (cts-04). A region by instance (odb::dbRegion_create with a group of every
# cell but the tod_clk side) stops the placer here: it takes the area outside
# a region as fixed area inside it, so the centre's region read 36,932.9 um2
# of fixed area on 6,471.7 um2 (GPL-0302, then GPL-0305, cge_top at 3cf82e5).
# So the core is set to the centre, and the rows outside it are held back,
# while global placement runs, which makes the centre the placer's whole core: no cell can leave it, and
# the slices' pins pull their registers to the centre's edge at most. The
# core and rows come back as they were after it, and the tod_clk side is moved to the
# middle of the west strip (below).
set held_rows {}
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
  set west_strip [list [$core xMin] [expr {[lindex $edges 1] - $halo}]]
  set centre_box [list [lindex $edges 4] [$core yMin] [lindex $edges 5] [$core yMax]]
  lassign $centre_box x_low y_low x_high y_high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high} {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    lappend held_rows [list [$row getName] [$row getSite] $origin_x $origin_y [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
  set full_core [odb::Rect]
  $full_core init [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  # The placer takes no core narrower than its widest instance, a slice: the
  # placer's core reaches over slices 1 and 2 by what that needs and 1 um
  # more, and a cell placed there is legalized into the centre, whose rows
  # are the nearest.
  set slice_width [expr {[lindex $edges 2] - [lindex $edges 1]}]
  set reach [expr {max(0, ($slice_width - ($x_high - $x_low)) / 2) + $dbu}]
  set centre_core [odb::Rect]
  $centre_core init [expr {$x_low - $reach}] $y_low [expr {$x_high + $reach}] $y_high
  $block setCoreArea $centre_core
  set placer_core [$block getCoreArea]
  puts [format "centre fence: %d rows outside the centre held back, placement core x %.2f to %.2f um" \
    [llength $held_rows] [expr {double([$placer_core xMin]) / $dbu}] [expr {double([$placer_core xMax]) / $dbu}]]
}

# CHANNEL MOUTHS
# A buffer's pins are all on its west edge, so every buffer but the
# westmost faces a channel 7.1 um wide between two buffers, and its nets
# leave through the channel's mouths to the south and north bands. In
# route-11 (0f1d0ec) the south mouth between the credit buffers 2 and 3
# left global placement 71% full (55.5 um2 of cells on 78 um2 at x 252.5
# to 259, y 5 to 17), and the hold buffers at the fabric pins below it then
# pushed 59 output port buffers into it, which made it 95% full after the
# tree's legalization: detailed route ended its thirteenth round with 776
# markers, 744 of them in that mouth, where release 1.0's top ended with
# none. Each mouth of a channel between facing buffers gets a partial
# blockage that global placement fills to half at most. The legalizer
# takes a partial blockage as a full one (the mouths' edge cells then failed
# its row check), so the blockages are taken out after global placement,
# and the later legalizations may fill the room that they kept.
set mouth_density 50
set fabric_band_density 75
set mouths {}
if {$level eq "top"} {
  set core [$block getCoreArea]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  foreach bottom $row_bottoms {
    set macros [lsort -integer -index 0 [dict get $rows $bottom]]
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      if {$gap > round(10.0 * $dbu)} continue
      set spans {}
      if {$bottom == [lindex $row_bottoms 0]} {
        lappend spans [list [$core yMin] $bottom]
      }
      if {$bottom == [lindex $row_bottoms end]} {
        lappend spans [list [lindex $left 2] [$core yMax]]
      }
      foreach span $spans {
        set mouth [odb::dbBlockage_create $block [lindex $left 1] [lindex $span 0] [lindex $right 0] [lindex $span 1]]
        $mouth setMaxDensity $mouth_density
        lappend mouths $mouth
      }
    }
  }
  puts "channel mouths: [llength $mouths] partial blockages at $mouth_density%"
  if {[llength $mouths] != 4} {
    error "global_place: found [llength $mouths] channel mouths, the floorplan has 4"
  }

  # FABRIC BAND
  # The band between the fabric pins on the south edge and the lower row of
  # buffers (73.7 x 17.0 um) holds the fabric's port buffers and capture
  # registers, and after the tree the hold buffers of its inputs, which the
  # tree's stage adds at the pins and legalizes by pushing the rest north.
  # With the mouths alone (c71c605, cb3d414's slice) the band held 739 um2
  # of cells after placement and 885 after the tree, 70% of it, but its
  # east end (x 253 to 263, y 4 to 17) 86%, against 76% there with release
  # 1.0's global placement on the same slice views (the band 75%): detailed
  # route still left 4,193 markers after its second round, nearly all
  # there. Global placement fills the band to fabric_band_density percent
  # at most, which keeps room for what the later stages add: at 75 the
  # band held 624 um2 after placement and 762 after the tree (61%), its
  # east end 68%.
  set band_density $fabric_band_density
  set band [odb::dbBlockage_create $block $x_low [$core yMin] $x_high [lindex $row_bottoms 0]]
  $band setMaxDensity $band_density
  lappend mouths $band
  puts "fabric band: x [expr {double($x_low) / $dbu}] to [expr {double($x_high) / $dbu}] um, to y [expr {double([lindex $row_bottoms 0]) / $dbu}] um, at $band_density%"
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

# TOD_CLK SIDE AND FENCE
# The rows come back, and the tod_clk side moves to the middle of the west
# strip at its own height. Detailed placement legalizes them
# later. Every core_clk register and clock gate must lie in the centre.
if {$level eq "top"} {
  foreach row $held_rows {
    odb::dbRow_create $block {*}$row
  }
  $block setCoreArea $full_core
  puts "centre fence: [llength $held_rows] rows back, core x [expr {double([[$block getCoreArea] xMin]) / $dbu}] to [expr {double([[$block getCoreArea] xMax]) / $dbu}] um"
  set tod [tod_side]
  set strip_x [expr {([lindex $west_strip 0] + [lindex $west_strip 1]) / 2}]
  dict for {name inst} $tod {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$strip_x - [[$inst getMaster] getWidth] / 2}] $y
  }
  puts "tod_clk side: [dict size $tod] cells moved into the west strip"
  set strays 0
  foreach inst [$block getInsts] {
    if {[dict exists $tod [$inst getName]] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x_low || [$box xMax] > $x_high} {
      puts [format "outside the centre: %s at x %.2f um" [$inst getName] [expr {double([$box xMin]) / $dbu}]]
      incr strays
    }
  }
  puts "core_clk registers and clock gates outside the centre: $strays"
  if {$strays > 0} {
    error "global_place: $strays core_clk registers or clock gates left the centre fence"
  }
}

foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}

connect_supplies

write_db $::env(STAGE_OUT)
