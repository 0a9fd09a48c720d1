foreach variable {TECH_LEF CELL_LEF MACRO_LEFS AREA_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setting $variable is missing"
    exit 1
  }
}
set netlist ""
if {[info exists ::env(AREA_NETLIST)]} {
  set netlist $::env(AREA_NETLIST)
}
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) $::env(AREA_DEF) {*}$netlist] {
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

# LAYOUT OR NETLIST
# A netlist has no outline, so it takes the outline and rows of the DEF from a copy of the DEF's lines before its
# components. A cell that no LEF defines stops either reader.
if {$netlist eq ""} {
  set source $::env(AREA_DEF)
  set status [catch {read_def $source} message]
} else {
  set source $netlist
  set status [catch {
    set layout [open $::env(AREA_DEF)]
    set header ""
    set design ""
    while {[gets $layout line] >= 0 && ![string match COMPONENTS* $line]} {
      regexp {^DESIGN (\S+)} $line -> design
      append header $line "\n"
    }
    close $layout
    set floorplan [file tempfile floorplan_name floorplan.def]
    puts $floorplan "${header}END DESIGN"
    close $floorplan
    read_verilog $netlist
    link_design $design
    read_def -floorplan_initialize $floorplan_name
    file delete $floorplan_name
  } message]
}
if {$status} {
  puts "FAIL $source could not be read: $message"
  exit 1
}
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_area [expr {[um [$die dx]] * [um [$die dy]]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$outline_area <= 0 || $core_area <= 0} {
  puts "FAIL $::env(AREA_DEF) gives no outline or no rows"
  exit 1
}

# SIZES
# Every cell is sized from its LEF outline, and the total is kept apart from the tables below to check them.
set cells {}
set total_count 0
set total_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size($inst) [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$size($inst) <= 0} {
    puts "FAIL cell [$master getName] of [$inst getName] has no size"
    exit 1
  }
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $size($inst)}]
  } else {
    lappend cells $inst
    incr total_count
    set total_area [expr {$total_area + $size($inst)}]
  }
}

# KINDS
# Cell names are the kit's. The clock tree and the repair name the cells that they add, and each prefix below
# was found in a bank layout. Remapped gates (remap) are logic that the repair rebuilt, so they count as logic.
set kinds {scan flop gate clock hold repair tie antenna fill logic}
array set kind_label {
  scan    "scan flip-flops"
  flop    "other flip-flops"
  gate    "clock gates"
  clock   "clock tree buffers and inverters"
  hold    "hold buffers"
  repair  "other repair buffers"
  tie     "tie cells"
  antenna "antenna diodes"
  fill    "fill, tap and decap cells"
  logic   "logic"
}
set repair_names {^(rebuffer|load_slew|fanout|max_cap|max_length|input|output|split|wire)[0-9]+$|^scan_out_buffer_[0-9]+$}
foreach kind $kinds {
  set kind_count($kind) 0
  set kind_area($kind) 0.0
}
foreach inst $cells {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$inst getName]
  set kind none
  if {[$master isFiller] || $type eq "CORE_WELLTAP" || [regexp {_(fill|decap|tap)} $cell]} {
    set kind fill
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $cell]} {
    set kind tie
  } elseif {[string match sg13g2_sdf* $cell]} {
    set kind scan
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $cell]} {
    set kind flop
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    set kind gate
  } elseif {[regexp {^(clkbuf|clkload)} $name]} {
    set kind clock
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold
  } elseif {[regexp $repair_names $name]} {
    set kind repair
  } elseif {$type eq "CORE"} {
    set kind logic
  }
  set kind_of($inst) $kind
  if {$kind ne "none"} {
    incr kind_count($kind)
    set kind_area($kind) [expr {$kind_area($kind) + $size($inst)}]
  }
}

# UNITS BY NAME
# The first level of an instance name is its unit. Synthesis flattens the bank, so registers, clock gates, macros
# and instantiated cells keep their unit in the name, while its gates and most cells that the layout adds are
# named at the bank's own level. Macros take part in the search below but are left out of the unit table.
set own "([$block getName])"
foreach inst [$block getInsts] {
  if {[regexp {^([^./]+)[./]} [string map {\\ ""} [$inst getName]] -> unit]} {
    set unit_of($inst) $unit
    set named($inst) 1
  }
}

# UNITS BY CONNECTION
# A cell named at the bank's level takes the most frequent unit among the nearest named cells that it drives,
# searched level by level back from them. Cells that reach no named cell, such as the buffers of output ports,
# then take the most frequent unit of the cells that drive them. Clock nets and clock pins are not followed, so
# the clock tree stays at the bank's level.
proc clock_net {net} {
  return [expr {$net eq "NULL" || [$net getSigType] eq "CLOCK"}]
}

proc most_frequent {units} {
  set tally [dict create]
  foreach unit $units {
    dict incr tally $unit
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $tally]] 0]
}

set frontier [array names unit_of]
while {[llength $frontier] > 0} {
  array unset votes
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {[clock_net $net]} {
        continue
      }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      if {![info exists unit_of($driver)]} {
        lappend votes($driver) $unit_of($inst)
      }
    }
  }
  set frontier [array names votes]
  foreach driver $frontier {
    set unit_of($driver) [most_frequent $votes($driver)]
  }
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst $cells {
    if {[info exists unit_of($inst)]} {
      continue
    }
    set units {}
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set drives 1
      }
      if {![$iterm isInputSignal] || [clock_net [$iterm getNet]]} {
        continue
      }
      set output [[$iterm getNet] getFirstOutput]
      if {$output ne "NULL" && [info exists unit_of([$output getInst])]} {
        lappend units $unit_of([$output getInst])
      }
    }
    if {$drives && [llength $units] > 0} {
      set unit_of($inst) [most_frequent $units]
      set changed 1
    }
  }
}

# UNIT TALLY
set units {}
foreach inst $cells {
  if {![info exists unit_of($inst)]} {
    set unit_of($inst) $own
  }
  set unit $unit_of($inst)
  if {$unit ni $units} {
    lappend units $unit
    foreach field [concat named linked none $kinds] {
      set unit_count($unit,$field) 0
      set unit_area($unit,$field) 0.0
    }
  }
  set how [expr {[info exists named($inst)] ? "named" : "linked"}]
  foreach field [list $how $kind_of($inst)] {
    incr unit_count($unit,$field)
    set unit_area($unit,$field) [expr {$unit_area($unit,$field) + $size($inst)}]
  }
}
set units [lsort $units]
if {$own in $units} {
  set units [concat [lsearch -all -inline -not -exact $units $own] [list $own]]
}

# REGISTER GROUPS
# Flip-flops named alike but for their indices form one group.
foreach inst $cells {
  if {$kind_of($inst) in {scan flop}} {
    set group [regsub {\$.*} [regsub -all {\[[0-9]+\]} [string map {\\ ""} [$inst getName]] {[]}] ""]
    if {![info exists group_count($group)]} {
      set group_count($group) 0
      set group_area($group) 0.0
    }
    incr group_count($group)
    set group_area($group) [expr {$group_area($group) + $size($inst)}]
  }
}

# REPORT
proc percent {area whole} {
  return [format %.2f [expr {100.0 * $area / $whole}]]
}

puts "bank area of [$block getName] from $source"
puts [format "outline %.2f x %.2f um, %.0f um2; core %.2f x %.2f um, %.0f um2" \
  [um [$die dx]] [um [$die dy]] $outline_area [um [$core dx]] [um [$core dy]] $core_area]
puts [format "macros %d, %.0f um2, %s%% of the outline, %s%% of the core" \
  $macro_count $macro_area [percent $macro_area $outline_area] [percent $macro_area $core_area]]

puts ""
puts [format "%-34s %7s %10s %9s %7s" kind cells um2 %outline %core]
set sum_count 0
set sum_area 0.0
foreach kind $kinds {
  puts [format "%-34s %7d %10.0f %9s %7s" $kind_label($kind) $kind_count($kind) $kind_area($kind) \
    [percent $kind_area($kind) $outline_area] [percent $kind_area($kind) $core_area]]
  incr sum_count $kind_count($kind)
  set sum_area [expr {$sum_area + $kind_area($kind)}]
}
puts [format "%-34s %7d %10.0f %9s %7s" "standard cells" $sum_count $sum_area \
  [percent $sum_area $outline_area] [percent $sum_area $core_area]]
set kind_sum [list $sum_count $sum_area]

puts ""
puts [format "%-14s %7s %10s %9s %7s %7s %9s %8s %8s %7s" unit cells um2 %outline %core named connected \
  "scan ff" "other ff" gates]
set sum_count 0
set sum_area 0.0
foreach unit $units {
  set count [expr {$unit_count($unit,named) + $unit_count($unit,linked)}]
  set area [expr {$unit_area($unit,named) + $unit_area($unit,linked)}]
  puts [format "%-14s %7d %10.0f %9s %7s %7d %9d %8d %8d %7d" $unit $count $area [percent $area $outline_area] \
    [percent $area $core_area] $unit_count($unit,named) $unit_count($unit,linked) $unit_count($unit,scan) \
    $unit_count($unit,flop) $unit_count($unit,gate)]
  incr sum_count $count
  set sum_area [expr {$sum_area + $area}]
}
puts [format "%-14s %7d %10.0f %9s %7s" "standard cells" $sum_count $sum_area \
  [percent $sum_area $outline_area] [percent $sum_area $core_area]]
set unit_sum [list $sum_count $sum_area]

puts ""
puts "um2 by unit and kind"
puts [format "%-14s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" unit {*}$kinds]
foreach unit $units {
  set row [list $unit]
  foreach kind $kinds {
    lappend row $unit_area($unit,$kind)
  }
  puts [format "%-14s %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f" {*}$row]
}

puts ""
puts "flip-flops by unit and cell"
foreach inst $cells {
  if {$kind_of($inst) in {scan flop}} {
    lappend flop_cells($unit_of($inst)) [[$inst getMaster] getName]
  }
}
foreach unit $units {
  if {[info exists flop_cells($unit)]} {
    set tally [dict create]
    foreach cell [lsort $flop_cells($unit)] {
      dict incr tally $cell
    }
    set line {}
    dict for {cell count} $tally {
      lappend line "$count $cell"
    }
    puts [format "%-14s %s" $unit [join $line ", "]]
  }
}

puts ""
puts "register groups of 16 flip-flops or more"
puts [format "%-36s %7s %10s" group flops um2]
foreach group [lsort [array names group_count]] {
  if {$group_count($group) >= 16} {
    puts [format "%-36s %7d %10.0f" $group $group_count($group) $group_area($group)]
  }
}

# Prefixes of the names that the layout gives, with the kind of each.
foreach inst $cells {
  if {[regexp {^(clkbuf|clkload|hold|rebuffer|load_slew|fanout|max_cap|max_length|input|output|split|wire|remap|scan_out_buffer|pin_diode|FILLER)} \
      [$inst getName] -> prefix]} {
    set key "$prefix $kind_of($inst)"
    if {![info exists prefix_count($key)]} {
      set prefix_count($key) 0
      set prefix_area($key) 0.0
    }
    incr prefix_count($key)
    set prefix_area($key) [expr {$prefix_area($key) + $size($inst)}]
  }
}
puts ""
puts [format "%-18s %-8s %7s %10s" "layout name" kind cells um2]
foreach key [lsort [array names prefix_count]] {
  puts [format "%-18s %-8s %7d %10.0f" {*}$key $prefix_count($key) $prefix_area($key)]
}

# UTILIZATION AND ROOM
# The utilization check counts cells and macros over the core and leaves out fill and antenna diodes. Room is
# what each measure leaves below the target's upper edge, 54%, also given in scan flip-flops of the bank's most
# frequent size.
set ceiling 54.0
set used [expr {$macro_area + $total_area - $kind_area(fill) - $kind_area(antenna)}]
set with_diodes [expr {$used + $kind_area(antenna)}]
set usual ""
set scan_cells {}
foreach inst $cells {
  if {$kind_of($inst) eq "scan"} {
    lappend scan_cells [[$inst getMaster] getName]
  }
}
if {[llength $scan_cells] > 0} {
  set usual [most_frequent $scan_cells]
  set usual_master [[ord::get_db] findMaster $usual]
  set usual_area [expr {[um [$usual_master getWidth]] * [um [$usual_master getHeight]]}]
}
puts ""
puts [format "%-38s %10s %8s %12s %10s" "cells and macros over" um2 percent "room um2" $usual]
foreach {measure area whole} [list "core, without fill and diodes" $used $core_area "core, diodes counted" \
    $with_diodes $core_area "outline, without fill and diodes" $used $outline_area] {
  set room [expr {$ceiling / 100.0 * $whole - $area}]
  set flops [expr {$usual eq "" ? "-" : int(floor($room / $usual_area))}]
  puts [format "%-38s %10.0f %8s %12.0f %10s" $measure $area [percent $area $whole] $room $flops]
}
if {$usual ne ""} {
  puts [format "room below %.0f%%, also as %s (%.2f um2 each)" $ceiling $usual $usual_area]
}

# TOTALS
# Both tables must add up to the standard cells as sized above, or a cell fell under no kind.
foreach {table sum} [list kinds $kind_sum units $unit_sum] {
  lassign $sum count area
  if {$count != $total_count || abs($area - $total_area) > 0.01} {
    puts [format "FAIL the %s add up to %d cells and %.2f um2, the standard cells are %d and %.2f um2" \
      $table $count $area $total_count $total_area]
    exit 1
  }
}
puts "bank area: PASS"
