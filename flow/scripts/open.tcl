# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# One corner's views, the slow one (SS, the WC libraries) unless CORNER names
# another. CORNERS lists several for the stages that repair hold.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

proc corner_libs {corner} {
  global lib_dir platform_dir level
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  if {$level eq "slice"} {
    lappend files $lib_dir/fakeram7_128x64.lib
  } else {
    lappend files $lib_dir/fakeregfile_64x64.lib $::env(SLICE_DIR)/cge_slice_$corner.lib
  }
  return $files
}

if {$level eq "slice"} {
  lappend lef_files $platform_dir/lef/fakeram7_128x64.lef
} else {
  lappend lef_files $platform_dir/lef/fakeregfile_64x64.lef $::env(SLICE_DIR)/cge_slice.lef
}

proc read_libraries {} {
  global corners
  if {[llength $corners] == 1} {
    foreach lib [corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

set_thread_count $::env(NUM_CORES)

# DESIGN
if {$::env(STAGE_IN) eq ""} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
  read_libraries
}

# Stages after the clock tree read the port budgets against the built tree
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# The SDC's messages are kept, so that a check can fail on a name that matches nothing
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
puts $sdc_messages
# Layer RC fitted to sign-off's extraction of the routed slice (rc-01). The
# platform's values read long M3 to M5 wires about 20% light, and the slice
# that met timing at global route missed it by 43 ps after extraction.
set rc_file [file join [file dirname [info script]] layer_rc.tcl]
source $rc_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Synthesis bars SDF* and ICG* so that Yosys maps neither. Here the resizer may
# size both, since it only swaps a cell for one with the same pins.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]

# HOLD REPAIR
# The bar on *xp* cells also takes the HB delay cells. Freed for hold repair
# only, they give several buffers' delay in one cell: the top's fabric inputs
# (min input delay 0 at the mean clock arrival) had taken about 2,000 plain
# hold buffers along the south edge, where its detailed route did not
# converge.
#
# A scan hop shares its register's output net with the functional loads, and
# the repair often puts the hop's delay cells on that shared stem: one top
# output then carried 242 ps of HB4 cells that only the next register's SI
# needed. After each repair the other loads of a chain that ends on an SI
# pin go back to the stem, and a second repair gives them what hold delay
# they need of their own.
proc repair_hold {args} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  set failed [catch {
    repair_timing -hold {*}$args
    if {[scan_hold_apart] > 0} {
      repair_timing -hold {*}$args
    }
  } message]
  set_dont_use $delay_cells
  if {$failed} {
    return -code error $message
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_hold_apart {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm SI]
    set net [$input getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Walk back through the repair's hold cells to the stem
    set chain {}
    set driver [net_driver $net]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      lappend chain $net
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $net]
    }
    if {[llength $chain] == 0} {
      continue
    }
    set stem $net
    foreach link $chain {
      foreach iterm [$link getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $input} {
          continue
        }
        if {[string match hold* [[$iterm getInst] getName]]} {
          continue
        }
        $iterm disconnect
        $iterm connect $stem
        incr moved
      }
    }
  }
  puts "scan hold apart: $moved loads moved from scan hold chains to their stems"
  return $moved
}

# SUPPLY CONNECTIONS
# global_connect skips dont_touch instances (ODB-0383), so the spares are
# released for the call and held again after it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# MACRO PLACEMENT
# place_macro puts a macro's pins on their tracks, which can push it past the
# core edge. It is then moved back by whole M4 pitches, so the pins stay on track.
proc place_on_track {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] origin_x origin_y
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set origin_y [expr {$origin_y - $pitch}]
    $inst setLocation $origin_x $origin_y
  }
  while {[[$inst getBBox] yMin] < [$core yMin]} {
    set origin_y [expr {$origin_y + $pitch}]
    $inst setLocation $origin_x $origin_y
  }
  $inst setPlacementStatus FIRM
}

# Halo on the instance, a hard placement blockage over it
proc keep_out {inst halo_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
