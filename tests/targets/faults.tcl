set fault $::env(FAULT)

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
  slvt {
    # Every logic cell that has an SLVT twin of the same footprint takes it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[string match spare_g* [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  spares {
    # Every spare group in the north-east quarter of the core is removed
    set core [$block getCoreArea]
    set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set removed 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match spare_g* [$inst getName]] && [$box xMin] > $mid_x && [$box yMin] > $mid_y} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "Removed $removed spare cells"
  }
  M5 - M6 {
    # One two-pin signal net is routed between its pins on the named layer
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        break
      }
    }
    lassign [$net getITerms] first second
    lassign [$first getAvgXY] found x0 y0
    lassign [$second getAvgXY] found x1 y1
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $fault] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addITerm $first
    $encoder addPoint $x1 $y0
    $encoder addPoint $x1 $y1
    $encoder addITerm $second
    $encoder end
    puts [format "Routed %s for %.1f um on %s" [$net getName] \
      [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] $fault]
  }
  channel {
    # Slice 2 moves 3 um west into the centre, which widens its channel to slice 3
    set slice [$block findInst u_slice2]
    lassign [$slice getLocation] x y
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x - 3 * $dbu}] $y
    $slice setPlacementStatus FIRM
    puts "Moved u_slice2 3 um west"
  }
  default {
    error "no fault $fault"
  }
}

write_db $::env(FAULT_DB)
