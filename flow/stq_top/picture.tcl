foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid is taken off this copy, so that the cells and banks show through.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)

# Corner region at full scale, where the top's own cells are
save_image -area $::env(PICTURE_CORNER) -resolution 1 $::env(PICTURE_CORNER_PNG)
