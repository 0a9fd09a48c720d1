# A spare flip-flop of the spare check's layout clocked from behind a clock gate.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set clock [[$block findInst spare05_sdfrbp_1_0] findITerm CLK]
$clock disconnect
$clock connect $gated
