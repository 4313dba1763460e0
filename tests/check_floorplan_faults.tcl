read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out $::env(FAULT_DIR)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank $inst
    break
  }
}
lassign [$bank getLocation] bank_x bank_y

# MACRO OUTSIDE THE CORE
$bank setPlacementStatus PLACED
$bank setLocation $bank_x [expr {[$core yMax] - [[$bank getMaster] getHeight] / 2}]
$bank setPlacementStatus FIRM
write_db $out/macro_outside.odb
puts "Moved [$bank getName] half out of the core"

# MACRO NOT FIXED
$bank setPlacementStatus PLACED
$bank setLocation $bank_x $bank_y
write_db $out/macro_unfixed.odb
puts "Left [$bank getName] in place but not fixed"
$bank setPlacementStatus FIRM

# OPEN SUPPLY PIN
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
foreach iterm [$flop getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
write_db $out/supply_open.odb
puts "Took [$flop getName] off VDD"
