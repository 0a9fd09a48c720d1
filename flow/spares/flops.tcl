# SPARE FLIP-FLOPS HELD
# Repair resized a spare flip-flop whose Q carries a long scan hop, so the flip-flops are held by dont_touch
# like the module's other cells, except while the tree builder joins their clock pins. ::spare_flops_held is 1
# to hold them and 0 to free them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    $inst setDoNotTouch $::spare_flops_held
  }
}
