foreach variable {TECH_LEF CELL_LEF MACRO_LEFS UTIL_LEVEL UTIL_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setting $variable is missing"
    exit 1
  }
}
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) $::env(UTIL_DEF)] {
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
read_def $::env(UTIL_DEF)
set block [ord::get_db_block]
set level $::env(UTIL_LEVEL)

# An edit script, when one is named, changes the layout before it is measured (tests/cases).
if {[info exists ::env(UTIL_EDIT)] && $::env(UTIL_EDIT) ne ""} {
  source $::env(UTIL_EDIT)
}

# TARGET
# The outline follows the measured area in whole rows. Three rows of the bank's core are about two points of
# its utilization, so a partition more than two points from 52% could have been sized closer.
set target 52.0
set tolerance 2.0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# REGION
# The bank counts its cells and SRAMs over its core. The top's own partition is the corner region east of the
# channel beside the south arm's near bank and south of the inner corner.
if {$level eq "bank"} {
  set core [$block getCoreArea]
  set region [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set name "bank core"
} elseif {$level eq "top"} {
  set die [$block getDieArea]
  set die_east [um [$die xMax]]
  set die_north [um [$die yMax]]
  set inner_y ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [um [lindex $point 0]]
    set y [um [lindex $point 1]]
    if {$x > 0 && $x < $die_east && $y > 0 && $y < $die_north} {
      set inner_y $y
    }
  }
  set near_east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stq_bank" && [$inst getOrient] eq "R0"} {
      set east [um [[$inst getBBox] xMax]]
      if {$near_east eq "" || $east > $near_east} {
        set near_east $east
      }
    }
  }
  if {$inner_y eq "" || $near_east eq ""} {
    puts "FAIL corner region not found: no inner corner or no R0 bank"
    exit 1
  }
  set region [list [expr {$near_east + 30.0}] 0.0 $die_east $inner_y]
  set name "corner region"
} else {
  puts "FAIL level $level is neither top nor bank"
  exit 1
}

# UTILIZATION
# Fill and antenna cells are left out, and every other cell or macro counts where its centre lies.
lassign $region west south east north
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [$master getName] eq "stq_bank"} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
    set used [expr {$used + [area $inst]}]
    incr cells
  }
}
set region_area [expr {($east - $west) * ($north - $south)}]
set utilization [expr {100.0 * $used / $region_area}]
puts [format "utilization of the %s (%.1f x %.1f um): %d cells and macros, %.0f um2, %.1f%% (target %.0f +- %.0f%%)" \
  $name [expr {$east - $west}] [expr {$north - $south}] $cells $used $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
