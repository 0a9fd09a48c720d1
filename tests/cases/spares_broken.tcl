# Breaks the spare modules of a layout for the spare check: one gate input leaves its tie for a real net, one
# inverter is removed, and one module moves to the far corner of the die.
set block [ord::get_db_block]
set nand [$block findInst spare03_nand2_1_0]
set real_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![string match spare* [$net getName]] && [llength [$net getITerms]] > 1} {
    set real_net $net
    break
  }
}
[$nand findITerm A] disconnect
[$nand findITerm A] connect $real_net
odb::dbInst_destroy [$block findInst spare04_inv_1_1]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match spare00_* [$inst getName]]} {
    $inst setLocation [$die xMin] [$die yMin]
  }
}
