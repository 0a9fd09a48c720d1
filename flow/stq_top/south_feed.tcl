# FEED ALONG THE SOUTH EDGE
# TopMetal1 runs from the die's south edge up onto each supply pin of the R0 banks, so that
# the south arm is fed from its outer edge as well as along TopMetal2.
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set stubs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "stq_bank" || [$inst getOrient] ne "R0"} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set bank_height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal || [$box getDY] < 0.95 * $bank_height} {
          continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $top_metal [expr {$origin_x + [$box xMin]}] 0 \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMin] + [$box getDX]}] STRIPE
        incr stubs
      }
    }
  }
}
puts "south edge feed: $stubs TopMetal1 stubs onto the R0 banks"
