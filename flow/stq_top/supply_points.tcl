# SUPPLY FEED POINTS
# Prints the [power] sources of signoff/stq_top.toml from a routed top: the south end of every TopMetal1 strap and
# the east end of every TopMetal2 strap of each supply, half a micron inside the outline.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_east [ord::dbu_to_microns [$die xMax]]
set edge [ord::microns_to_dbu 0.5]

foreach supply {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box yMin] <= [$die yMin] + $edge} {
        lappend points [format {["TopMetal1", %.2f, 0.50]} [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      } elseif {$layer eq "TopMetal2" && [$box xMax] >= [$die xMax] - $edge} {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$die_east - 0.5}] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  set points [lsort -unique -dictionary $points]
  if {![llength $points]} {
    puts "FAIL no strap of $supply reaches the south or east edge"
    exit 1
  }
  puts "sources.$supply = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    set line [join [lrange $points $i [expr {$i + 3}]] ", "]
    puts "  $line[expr {$i + 4 < [llength $points] ? "," : ""}]"
  }
  puts "\]"
}
