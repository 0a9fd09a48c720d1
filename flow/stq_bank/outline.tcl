# BANK OUTLINE FROM THE PLACED AREA
# The length stays at the SRAM row's 1870 um, and the depth follows the placed standard cells, grown to their
# final size, and the SRAMs at the target utilization over the core.
foreach variable {TECH_LEF CELL_LEF MACRO_LEFS OUTLINE_DEF FLOW_CONFIG} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setting $variable is missing"
    exit 1
  }
}
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) $::env(OUTLINE_DEF) $::env(FLOW_CONFIG)] {
  if {![file isfile $file]} {
    puts "FAIL file $file is missing"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(OUTLINE_DEF)
set block [ord::get_db_block]

# TARGETS
# Release 1.0 went from 303,952 um2 of standard cells at placement to 323,616 um2 in the final layout (fill and
# diodes left out, as the utilization check counts them), from 52.01% to 53.66% of its core. Its cells grew by
# 1.0647, which is the growth of 1.0317 in utilization once the SRAMs, which do not grow, are taken out.
set target 52.0
set cell_growth [expr {323616.0 / 303952.0}]
set length 1870.0
set depth_cap 720.0
set row_height 3.78
# The floorplan starts the rows on the row grid, so the first row stands where the placed bank's does. The vias of
# the last row's rail up to the TopMetal1 supply pins reach 0.63 um above the row, so the die ends two Metal3
# tracks above it, and the core one track below the die's edge.
set north_inset 0.84
set core_inset 0.42

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# PLACED AREA
set cells 0.0
set srams 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set srams [expr {$srams + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set rows [$block getRows]
if {![llength $rows] || $srams == 0.0} {
  puts "FAIL $::env(OUTLINE_DEF) has no rows or no SRAMs"
  exit 1
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set first_row [tcl::mathfunc::min {*}[lmap row $rows {um [[$row getBBox] yMin]}]]
set placed_core [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "outline: placed %d standard cells of %.0f um2 and SRAMs of %.0f um2 in %s" \
  $count $cells $srams $::env(OUTLINE_DEF)]
puts [format "outline: placed utilization %.2f%% of the %.2f x %.2f um core" \
  [expr {100.0 * ($cells + $srams) / $placed_core}] [um [$core dx]] [um [$core dy]]]

# DEPTH
set final_cells [expr {$cells * $cell_growth}]
set core_needed [expr {($final_cells + $srams) / ($target / 100.0)}]
set core_depth [expr {$core_needed / $core_width}]
set row_count [expr {int(ceil($core_depth / $row_height - 1e-6))}]
set depth [expr {$first_row + $row_count * $row_height + $north_inset}]
set final_utilization [expr {100.0 * ($final_cells + $srams) / ($core_width * $row_count * $row_height)}]
puts [format "outline: final standard cells %.0f um2 (x%.4f), core of %.0f um2 at %.0f%%, %.2f um over %.2f um" \
  $final_cells $cell_growth $core_needed $target $core_depth $core_width]
puts [format "outline: %d rows of %.2f um from y = %.2f um, outline %.0f x %.2f um, final utilization %.1f%% (est.)" \
  $row_count $row_height $first_row $length $depth $final_utilization]
puts [format "outline: DIE_AREA = 0 0 %.0f %.2f" $length $depth]
puts [format "outline: CORE_AREA = 0 %.2f %.0f %.2f" $core_inset $length [expr {$depth - $core_inset}]]
if {$depth > $depth_cap + 1e-6} {
  puts [format "FAIL the outline needs %.2f um, over the %.0f um cap" $depth $depth_cap]
  exit 1
}

# SETTINGS
set text [read [open $::env(FLOW_CONFIG)]]
if {![regexp -line {^export DIE_AREA\s*=\s*(.*)$} $text -> setting]} {
  puts "FAIL $::env(FLOW_CONFIG) sets no DIE_AREA"
  exit 1
}
# Each placement in the outline of the settings moves the cell area by a few tenths of a percent, and the
# derived depth by a row or two with it. The settings stand within two rows, about half a point of utilization.
set derived [list 0 0 [format %.0f $length] [format %.2f $depth]]
set set_depth [lindex $setting 3]
if {[lmap value $setting {format %.2f $value}] eq [lmap value $derived {format %.2f $value}]} {
  puts "outline: the settings agree"
} elseif {[llength $setting] == 4 && [lrange $setting 0 2] eq [lrange $derived 0 2]
          && [string is double -strict $set_depth] && abs($set_depth - $depth) <= 2 * $row_height + 1e-6
          && $set_depth <= $depth_cap} {
  puts [format "outline: the settings agree within two rows (%.2f um set, %.2f um derived)" $set_depth $depth]
} else {
  puts "outline: the settings have DIE_AREA = $setting, not the derived $derived"
  exit 1
}
