# The kit has no tap or end cells, so rows are only cut around the macros and their halos.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# MARGIN BLOCKAGES
# The rows in the 20 um margins beside and behind the macro rows stay empty. A cell there reaches the band only
# through the margins, which the pin wires of the bank's edges need.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] [expr {[$box yMax] + $halo}]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [$die yMax]
  }
}
