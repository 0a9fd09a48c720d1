# MACRO ROWS
# The line SRAMs form the south row, flipped (MX) so that their pins face up into the band. The index SRAMs form
# the north row in R0, pins down, centred, so that both ends of the band stay open up to the north edge for the
# port pins and their wires. Macros stand 20 um apart and at least 20 um from the edges.

# The flow sources hooks inside a procedure, so the values that the procedures below read are global.
global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set macro_margin 20.0

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# SOUTH ROW
set x $macro_margin
foreach inst [macros_of RM_IHPSG13_1P_256x48_*] {
  place_macro -macro_name [$inst getName] -location [list $x $macro_margin] -orientation MX -exact
  set x [expr {$x + [width_of $inst] + $macro_margin}]
}
if {$x > $die_width + 1e-6} {
  error "macros: the south row needs [format %.2f $x] um of [format %.2f $die_width]"
}

# NORTH ROW
set north_row [macros_of RM_IHPSG13_1P_64x64_*]
set row_width [expr {$macro_margin * ([llength $north_row] - 1)}]
foreach inst $north_row {
  set row_width [expr {$row_width + [width_of $inst]}]
}
set x [expr {round(($die_width - $row_width) / 2 / 0.01) * 0.01}]
foreach inst $north_row {
  set y [expr {$die_height - $macro_margin - [height_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + [width_of $inst] + $macro_margin}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
