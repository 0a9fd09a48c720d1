# TOP OUTLINE FROM THE BANK AND THE PLACED TOP
# The L is built outward from the bank's abstract. Each arm is two banks a whole number of supply pitches apart
# between 20 um margins, and the corner region is what the arms leave east of the south arm's near bank. The
# notch keeps the core pair's place of release 1.0 unless the top's placed cells, grown to their final size,
# need a wider corner region at the target utilization. The notch then widens, because it can never be smaller
# than the core pair.
foreach variable {TECH_LEF CELL_LEF BANK_LEF FLOW_CONFIG TOP_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setting $variable is missing"
    exit 1
  }
}
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(BANK_LEF) $::env(FLOW_CONFIG) $::env(TOP_DEF)] {
  if {![file isfile $file]} {
    puts "FAIL file $file is missing"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BANK_LEF)
source [file join [file dirname [info script]] bank_supply.tcl]

# SETTINGS
# Margins are on both track grids (48 x 0.42 and 42 x 0.48 um). The notch of release 1.0 is 4443.84 x 3814.02
# um. The E3c top's corner region grew from 539,417 um2 of cells at placement to 568,479 um2 after routing, so
# placed cells are grown by 1.054 (release 1.0's grew from 50.3% to 54.0% of its region, by 1.074).
set margin 20.16
set least_margin 20.0
set channel 30.0
set notch_width 4443.84
set notch_height 3814.02
set row_height 3.78
set x_pitch 0.48
set y_pitch 0.42
set target 52.0
set growth 1.054
set box_cap 24300000.0

proc up {value pitch} {
  expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}
}
proc down {value pitch} {
  expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}
}

# The polygon for a notch width
proc polygon {inner_x} {
  global margin bank_depth x_pitch inner_y notch_height
  set die_east [up [expr {$inner_x + 2 * $margin + $bank_depth}] $x_pitch]
  set die_north [expr {$inner_y + $notch_height}]
  return [lmap value [list 0 0 $die_east 0 $die_east $die_north $inner_x $die_north $inner_x $inner_y 0 $inner_y] \
    {format %.2f $value}]
}

# BANK
set bank [[ord::get_db] findMaster stq_bank]
if {$bank eq "NULL"} {
  puts "FAIL $::env(BANK_LEF) has no stq_bank"
  exit 1
}
set bank_length [ord::dbu_to_microns [$bank getWidth]]
set bank_depth [ord::dbu_to_microns [$bank getHeight]]
set supply_pitch [supply_pitch [supply_pins $bank R0]]
set bank_step [expr {floor(($bank_length + $channel) / $supply_pitch) * $supply_pitch}]
puts [format "outline: bank %.2f x %.2f um, supply pitch %.2f um, banks of an arm %.2f um apart (%.2f um channel)" \
  $bank_length $bank_depth $supply_pitch $bank_step [expr {$bank_step - $bank_length}]]

# SOUTH ARM
# Its north edge, the inner corner's height, lies on the row grid.
set near_x [expr {$margin + $bank_step}]
set corner_west [expr {$near_x + $bank_length + $channel}]
set inner_y [up [expr {2 * $margin + $bank_depth}] $row_height]

# PLACED CELLS
# Cells of the top whose centre lies in the placed corner region, fill and diodes left out, as the utilization
# check counts them
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set placed_west [expr {[ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]] + $channel}]
set placed_north ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  set x [ord::dbu_to_microns [lindex $point 0]]
  set y [ord::dbu_to_microns [lindex $point 1]]
  if {$x > 0 && $x < [ord::dbu_to_microns [$die xMax]] && $y > 0 && $y < [ord::dbu_to_microns [$die yMax]]} {
    set placed_north $y
  }
}
if {$placed_north eq ""} {
  puts "FAIL $::env(TOP_DEF) has no inner corner"
  exit 1
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x > $placed_west && $y < $placed_north} {
    set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set placed_area [expr {([ord::dbu_to_microns [$die xMax]] - $placed_west) * $placed_north}]
set needed [expr {$cells * $growth / ($target / 100.0)}]
set needed_width [expr {$needed / $inner_y}]
puts [format "outline: %.0f um2 of cells placed in the corner region of %s, %.1f%% of it" \
  $cells $::env(TOP_DEF) [expr {100.0 * $cells / $placed_area}]]
puts [format "outline: %.0f um2 at the end (est., x%.3f), which needs %.0f um2 at %.0f%%, %.2f um wide" \
  [expr {$cells * $growth}] $growth $needed $target $needed_width]

# EAST ARM
# The notch widens in steps of the site width until the corner region is wide enough.
set arm_width [expr {2 * $margin + $bank_depth}]
set inner_x $notch_width
while {[up [expr {$inner_x + $arm_width}] $x_pitch] - $corner_west < $needed_width} {
  set inner_x [expr {round(($inner_x + $x_pitch) * 1000) / 1000.0}]
}
if {$inner_x == $notch_width} {
  puts "outline: the notch of release 1.0 is kept"
} else {
  puts [format "outline: the notch widens by %.2f um" [expr {$inner_x - $notch_width}]]
}

set arm_x [expr {$inner_x + $margin}]
set die_east [lindex [polygon $inner_x] 2]
set near_y [down [expr {$inner_y + $channel}] $y_pitch]
set far_y [expr {$near_y + $bank_step}]
set die_north [expr {$inner_y + $notch_height}]
set north_margin [expr {$die_north - $far_y - $bank_length}]
if {$north_margin < $least_margin} {
  puts [format "FAIL the east arm's far bank leaves %.2f um to the north edge" $north_margin]
  exit 1
}
puts [format "outline: south arm %.2f um high, east arm %.2f um wide, margins east %.2f and north %.2f um" \
  $inner_y [expr {$die_east - $inner_x}] [expr {$die_east - $arm_x - $bank_depth}] $north_margin]
puts [format "outline: banks at (%.2f %.2f) (%.2f %.2f) R0 and (%.2f %.2f) (%.2f %.2f) R270" \
  $margin $margin $near_x $margin $arm_x $near_y $arm_x $far_y]

# CORNER REGION AND BOX
set corner_width [expr {$die_east - $corner_west}]
set corner_area [expr {$corner_width * $inner_y}]
set box_area [expr {$die_east * $die_north}]
puts [format "outline: notch %.2f x %.2f um, inner corner (%.2f %.2f)" $inner_x $notch_height $inner_x $inner_y]
puts [format "outline: corner region %.2f x %.2f um, %.0f um2, %.1f%% at placement and %.1f%% at the end (est.)" \
  $corner_width $inner_y $corner_area [expr {100.0 * $cells / $corner_area}] [expr {100.0 * $cells * $growth / $corner_area}]]
puts [format "outline: bounding box %.2f x %.2f um, %.0f um2 (cap %.0f)" $die_east $die_north $box_area $box_cap]
set derived [polygon $inner_x]
puts "outline: DIE_AREA = $derived"
if {100.0 * $cells * $growth / $corner_area < $target - 2.0} {
  puts "outline: the corner region ends more than 2 points below the target, and the notch cannot narrow"
}
if {$box_area > $box_cap} {
  puts "FAIL the bounding box is over its cap"
  exit 1
}

# SETTINGS
set text [read [open $::env(FLOW_CONFIG)]]
if {![regexp -line {^export DIE_AREA\s*=\s*(.*)$} $text -> setting]} {
  puts "FAIL $::env(FLOW_CONFIG) sets no DIE_AREA"
  exit 1
}
# Each placement in the outline of the settings moves the corner region's cells by a few tenths of a percent,
# and the derived notch with them. The settings stand while their notch is within 1% of the corner region's
# width of the derived one, which keeps the region within half a point of the target.
set setting [lmap value $setting {format %.2f $value}]
set set_x [lindex $setting 6]
if {$setting eq $derived} {
  puts "outline: the settings agree"
} elseif {[string is double -strict $set_x] && abs($set_x - $inner_x) <= 0.01 * $corner_width
          && $set_x >= $notch_width && $setting eq [polygon $set_x]} {
  puts [format "outline: the settings agree within %.2f um of the notch width" [expr {0.01 * $corner_width}]]
} else {
  puts "outline: the settings have DIE_AREA = $setting"
  exit 1
}
