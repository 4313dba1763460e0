read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SPARE FLOP CLOCK LEFT OPEN
foreach inst [$block getInsts] {
  if {[string match spare_g*_sdfhx1 [$inst getName]]} {
    set flop $inst
    break
  }
}
set clock [$flop findITerm CLK]
$flop setDoNotTouch 0
[$clock getNet] setDoNotTouch 0
$clock disconnect
puts "Opened the clock pin of [$flop getName]"
write_db $::env(FAULT_DB)
