# Supply straps of the bank on TopMetal1, as a list of {offset net width}, lowest first. The
# offset runs from the instance's west edge to each strap's centre line in R0, and from its
# south edge in R270. The short TopMetal1 pieces over the SRAM supply pins are pins too, but
# they end inside the bank and take no strap of the top, so only shapes that run the whole
# height are counted.
proc supply_pins {master orient} {
  set bank_width [ord::dbu_to_microns [$master getWidth]]
  set bank_height [ord::dbu_to_microns [$master getHeight]]
  set pins {}
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [ord::dbu_to_microns [$box getDY]] > 0.95 * $bank_height} {
          set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
          if {$orient eq "R270"} {
            set centre [expr {$bank_width - $centre}]
          }
          lappend pins [list $centre $net [ord::dbu_to_microns [$box getDX]]]
        }
      }
    }
  }
  return [lsort -real -index 0 $pins]
}

# Distance from the lowest supply pin to the next pin of the same net
proc supply_pitch {pins} {
  lassign [lindex $pins 0] first net
  foreach pin [lrange $pins 1 end] {
    if {[lindex $pin 1] eq $net} {
      return [expr {[lindex $pin 0] - $first}]
    }
  }
  error "the bank has one $net supply pin on TopMetal1"
}
