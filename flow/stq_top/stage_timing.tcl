# TIMING OF A STAGE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE).odb
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Wires are estimated from the placement before global routing, from the global route up to
# the detailed route, and extracted after it.
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE) eq "5_1_grt"} {
  source $::env(LAYERS_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {$stage_number >= 5} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$stage_number >= 4} {
  report_clock_min_period
  report_clock_skew
}

# REGIONS
# Cells of the top by region: the corner region east of the channel beside the south arm's near bank and
# below the inner corner, the rest of the south arm, and the east arm. Fill and diodes are counted apart, and
# the corner region's utilization leaves them out, as the utilization check does.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set near_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stq_bank" && [$inst getOrient] eq "R0"} {
    set near_east [expr {max($near_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set corner_west [expr {$near_east + 30.0}]
set areas [dict create]
foreach region {"corner region" "south arm" "east arm"} {
  foreach kind {cells "fill and diodes"} {
    dict set areas $region $kind 0.0
    dict set areas $region count_$kind 0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $inner_y} {
    set region "east arm"
  } elseif {$x > $corner_west} {
    set region "corner region"
  } else {
    set region "south arm"
  }
  set kind [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} ? "fill and diodes" : "cells"}]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $region $kind [expr {[dict get $areas $region $kind] + $area}]
  dict set areas $region count_$kind [expr {[dict get $areas $region count_$kind] + 1}]
}
foreach region {"corner region" "south arm" "east arm"} {
  puts [format "region %s: %d cells, %.0f um2; fill and diodes %d, %.0f um2" $region \
    [dict get $areas $region count_cells] [dict get $areas $region cells] \
    [dict get $areas $region "count_fill and diodes"] [dict get $areas $region "fill and diodes"]]
}
set region_area [expr {($die_east - $corner_west) * $inner_y}]
set cell_area [dict get $areas "corner region" cells]
puts [format "corner region %.2f x %.2f um: %d cells, %.0f um2 of cells, utilization %.1f%%" \
  [expr {$die_east - $corner_west}] $inner_y [dict get $areas "corner region" count_cells] $cell_area \
  [expr {100.0 * $cell_area / $region_area}]]
