# TOPMETAL2 WIDE SPACING
# Two TopMetal2 shapes that run side by side for over 50 um, one of them wider than 5 um,
# must stand 5 um apart (the kit's TM2.bR). The router's checker leaves supply wires to the
# rule deck, so the grid is measured here.
set block [ord::get_db_block]
set wide_width [ord::microns_to_dbu 5.0]
set least_run [ord::microns_to_dbu 50.0]
set least_gap [ord::microns_to_dbu 5.0]

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set faults {}
foreach wide $shapes {
  lassign $wide wide_net xl yl xh yh
  if {min($xh - $xl, $yh - $yl) <= $wide_width} {
    continue
  }
  foreach other $shapes {
    lassign $other other_net oxl oyl oxh oyh
    if {$other eq $wide} {
      continue
    }
    set run_x [expr {min($xh, $oxh) - max($xl, $oxl)}]
    set run_y [expr {min($yh, $oyh) - max($yl, $oyl)}]
    set gap_y [expr {max($oyl - $yh, $yl - $oyh)}]
    set gap_x [expr {max($oxl - $xh, $xl - $oxh)}]
    if {($run_x > $least_run && $gap_y > 0 && $gap_y < $least_gap) ||
        ($run_y > $least_run && $gap_x > 0 && $gap_x < $least_gap)} {
      lappend faults [format "%s and %s at (%.2f %.2f), %.2f um apart" $wide_net $other_net \
        [ord::dbu_to_microns $xl] [ord::dbu_to_microns $yl] [ord::dbu_to_microns [expr {max($gap_x, $gap_y)}]]]
    }
  }
}

puts "TopMetal2 wide spacing: [llength $shapes] shapes, [llength $faults] pairs under 5 um"
foreach line [lrange $faults 0 19] {
  puts "  $line"
}
if {[llength $faults] > 0} {
  error "[llength $faults] TopMetal2 pairs break the wide spacing rule"
}
