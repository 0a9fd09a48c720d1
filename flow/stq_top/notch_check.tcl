# NOTCH CHECK
# Every wire, via, pin, instance and row must stay out of the notch that the core pair
# fills, because a grid built over the bounding box would lie over it. The routing
# obstructions and the placement blockage that the L outline puts over the notch are its
# keep-out and are not counted.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set notch_xl 0
set notch_yl [ord::microns_to_dbu $inner_y]
set notch_xh [ord::microns_to_dbu $inner_x]
set notch_yh [ord::microns_to_dbu $die_north]
set found {}

proc in_notch {kind name box} {
  upvar found found notch_xl xl notch_yl yl notch_xh xh notch_yh yh
  if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
    lappend found [format "%s %s (%.2f %.2f) (%.2f %.2f)" $kind $name \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
      in_notch "supply $layer" [$net getName] $box
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      in_notch wire [$net getName] [$shape getBox]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      in_notch pin [$bterm getName] $box
    }
  }
}
foreach inst [$block getInsts] {
  in_notch instance [$inst getName] [$inst getBBox]
}
foreach row [$block getRows] {
  in_notch row [$row getName] [$row getBBox]
}
puts [format "notch (0 %.2f) (%.2f %.2f): %d shapes" $inner_y $inner_x $die_north [llength $found]]
foreach line [lrange $found 0 19] {
  puts "  $line"
}
if {[llength $found] > 0} {
  error "[llength $found] shapes lie in the notch"
}
