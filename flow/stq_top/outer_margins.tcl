# INNER MARGINS BESIDE THE NEAR BANKS
# The far banks' clock, reset, test and scan nets run in their arm's outer margin. The margin on
# the inner side of each near bank is closed to cells and signal wires, so that the router and
# the buffering take the outer one. Nothing else of the top lies there.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_inner_x [ord::microns_to_dbu $inner_x]
set die_inner_y [ord::microns_to_dbu $inner_y]
set die_east_edge [ord::microns_to_dbu $die_east]
set die_north_edge [ord::microns_to_dbu $die_north]

set near [dict create]
foreach inst [$block getInsts] {
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] ne "stq_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $near $orient] ||
      ($orient eq "R0" && [$box xMin] > [[[dict get $near $orient] getBBox] xMin]) ||
      ($orient eq "R270" && [$box yMin] < [[[dict get $near $orient] getBBox] yMin])} {
    dict set near $orient $inst
  }
}
set south_box [[dict get $near R0] getBBox]
set east_box [[dict get $near R270] getBBox]

# Each keep-out stops short of the bank's port edge, so that the pins at that end of the edge
# keep their way out into the channel.
set pin_room [ord::microns_to_dbu 15.0]
set keepouts [list \
  [list [[dict get $near R0] getName] [$south_box xMin] [$south_box yMax] [expr {[$south_box xMax] - $pin_room}] $die_inner_y] \
  [list [[dict get $near R270] getName] $die_inner_x [expr {[$east_box yMin] + $pin_room}] [$east_box xMin] [$east_box yMax]]]
foreach keepout $keepouts {
  lassign $keepout name xl yl xh yh
  odb::dbBlockage_create $block $xl $yl $xh $yh
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh
  }
  puts [format "inner margin of %s closed: (%.2f %.2f) (%.2f %.2f)" $name \
    [ord::dbu_to_microns $xl] [ord::dbu_to_microns $yl] [ord::dbu_to_microns $xh] [ord::dbu_to_microns $yh]]
}

# ARMS
# The top's logic belongs in the corner region. The arms' margins and channels hold only what
# must sit by the banks' pins (ties, diodes and the buffers of the far banks' nets), which
# repair and legalization place, so global placement is kept out of them by soft blockages.
# Without them the placer spread counters and bypass logic up the margins beside the near
# banks, where the router has few tracks along the margin.
foreach arm [list [list 0 0 [$south_box xMax] $die_inner_y] \
                  [list $die_inner_x [$east_box yMin] $die_east_edge $die_north_edge]] {
  lassign $arm xl yl xh yh
  set blockage [odb::dbBlockage_create $block $xl $yl $xh $yh]
  $blockage setSoft
  puts [format "arm kept from global placement: (%.2f %.2f) (%.2f %.2f)" \
    [ord::dbu_to_microns $xl] [ord::dbu_to_microns $yl] [ord::dbu_to_microns $xh] [ord::dbu_to_microns $yh]]
}
