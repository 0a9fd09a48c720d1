# ANTENNA DIODES AT THE BANKS
# The bank abstract carries no antenna areas, so the router's check can pass nets that break the
# rule inside the bank's layout. A diode is placed beside every connected input of each bank and
# beside every gate of the top that a bank output drives, before global routing. A tied input
# needs none, because the tie cell's own output diffusion already drains its net.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]
set gap [ord::microns_to_dbu 0.5]

# Places a new diode on the net at a point, the legalizer then finds its site
proc add_diode {net x y} {
  upvar block block diode diode
  set inst [odb::dbInst_create $block $diode "antenna_bank_[incr ::bank_diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::bank_diodes 0
set sinks 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "stq_bank"} {
    continue
  }
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Input pin: the diode goes just outside the bank edge that holds the pin
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west  { set x [expr {[$box xMin] - $gap - $diode_width}] }
        east  { set x [expr {[$box xMax] + $gap}] }
        south { set y [expr {[$box yMin] - $gap - $diode_height}] }
        north { set y [expr {[$box yMax] + $gap}] }
      }
      add_diode $net $x $y
      continue
    }

    # Output pin: one diode beside each gate of the top on the net
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $net $x $y
      incr sinks
    }
  }
}
puts "bank antenna diodes: $::bank_diodes, of which $sinks beside gates driven by a bank"

global_connect
detailed_placement
check_placement
