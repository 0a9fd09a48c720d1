# SPARE MODULES
# Runs after global placement, before the scan stitch, with a level's spare_plan.tcl sourced first. With
# SPARE_DRY_RUN set it only prints the places and the control registers' distances, on any placed database.

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_dry [expr {[info exists ::env(SPARE_DRY_RUN)] && $::env(SPARE_DRY_RUN) ne ""}]

proc spare_um {dbu} {
  return [expr {$dbu / double($::spare_dbu)}]
}

proc spare_dbu {um} {
  return [expr {round($um * $::spare_dbu)}]
}

# GEOMETRY
# Boxes of the rows, of the placement blockages and of the signal keep-outs (Metal2 obstructions).
set ::spare_rows {}
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set ::spare_blockages {}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_keepouts {}
foreach obstruction [$::spare_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal2"} {
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Main modules keep ::spare_edge um from the die's edges, where the port registers and repeaters sit.
set die [$::spare_block getDieArea]
set edge [spare_dbu $::spare_edge]
set ::spare_inner [list [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]]]

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      return 1
    }
  }
  return 0
}

# Nearest point to (x, y) that lies in a row, outside the keep-outs and, unless strips are allowed, outside
# the placement blockages. Returns the point and its row box, or nothing.
proc spare_snap {x y strips} {
  set best ""
  set best_gap 0
  lassign [lindex $::spare_inner 0] inner_xl inner_yl inner_xh inner_yh
  foreach row $::spare_rows {
    lassign $row xl yl xh yh
    if {!$strips} {
      set xl [expr {max($xl, $inner_xl)}]
      set xh [expr {min($xh, $inner_xh)}]
      if {$xl >= $xh} {
        continue
      }
    }
    set px [expr {min(max($x, $xl), $xh - 1)}]
    set py [expr {($yl + $yh) / 2}]
    if {[spare_inside $px $py $::spare_keepouts]} {
      continue
    }
    if {!$strips && ([spare_inside $px $py $::spare_blockages] || ![spare_inside $px $py $::spare_inner])} {
      continue
    }
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best [list $px $py $row]
      set best_gap $gap
    }
  }
  return $best
}

# CONTROL REGISTERS
proc spare_registers {pattern} {
  set found {}
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

# Centres of k clusters of points, started at evenly spaced points in x order.
proc spare_clusters {points k} {
  set sorted [lsort -integer -index 0 $points]
  set count [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * $count / $k)}]]
  }
  for {set pass 0} {$pass < 25} {incr pass} {
    set sums [lrepeat $k {0 0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_gap -1
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set gap [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$nearest_gap < 0 || $gap < $nearest_gap} {
          set nearest $i
          set nearest_gap $gap
        }
      }
      lassign [lindex $sums $nearest] sx sy n
      lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy n
      lappend moved [expr {$n ? [list [expr {round($sx / double($n))}] [expr {round($sy / double($n))}]] : [lindex $centres $i]}]
    }
    set centres $moved
  }
  return $centres
}

proc spare_nearest {x y places} {
  set best -1
  foreach place $places {
    lassign $place px py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# PLACES
# Each control unit's modules go to the centres of its registers' clusters. Then, one by one, modules go to the
# control register farthest from every module so far, and the spread modules to the flip-flop of any unit
# farthest from them all.
set ::spare_places {}
foreach unit $::spare_units {
  lassign $unit pattern count clock
  set registers [spare_registers $pattern]
  if {[llength $registers] < $count} {
    error "spares: [llength $registers] registers match $pattern"
  }
  foreach centre [spare_clusters $registers $count] {
    set snapped [spare_snap {*}$centre 0]
    if {$snapped eq ""} {
      error "spares: no row for a module of $pattern"
    }
    lappend ::spare_places [list {*}[lrange $snapped 0 1] $clock $pattern]
  }
}

# Spread modules go only where flip-flops are, so that their flip-flops share the tree's leaves with real
# sinks instead of taking a branch of their own.
set candidates {}
foreach register [spare_registers *] {
  lassign $register x y
  if {![spare_inside $x $y $::spare_blockages] && ![spare_inside $x $y $::spare_keepouts] &&
      [spare_inside $x $y $::spare_inner]} {
    lappend candidates $register
  }
}

# Farthest-point picks: first among the control registers, then over the grid.
# A point whose nearest usable row brings no module closer to it is passed over.
proc spare_farthest_pick {points count clock kind} {
  set placed 0
  while {$placed < $count && [llength $points]} {
    set best -1
    set best_gap -1
    for {set i 0} {$i < [llength $points]} {incr i} {
      set gap [spare_nearest {*}[lindex $points $i] $::spare_places]
      if {$gap > $best_gap} {
        set best $i
        set best_gap $gap
      }
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    set place [lrange [spare_snap {*}$point 0] 0 1]
    if {[spare_nearest {*}$point [list $place]] >= $best_gap} {
      continue
    }
    lappend ::spare_places [list {*}$place $clock $kind]
    incr placed
  }
  if {$placed < $count} {
    error "spares: only $placed of $count $kind modules found a place"
  }
}
set registers {}
foreach unit $::spare_units {
  lappend registers {*}[spare_registers [lindex $unit 0]]
}
spare_farthest_pick $registers $::spare_reach_modules $::spare_spread_clock reach
spare_farthest_pick $candidates $::spare_spread $::spare_spread_clock spread

set ::spare_strip_places {}
foreach strip $::spare_strips {
  lassign $strip name x y
  set snapped [spare_snap $x $y 1]
  if {$snapped eq ""} {
    error "spares: no row for the strip module $name"
  }
  lappend ::spare_strip_places [list {*}[lrange $snapped 0 1] $name]
}

# DISTANCES
set ::spare_farthest 0.0
foreach unit $::spare_units {
  lassign $unit pattern
  set farthest 0
  foreach register [spare_registers $pattern] {
    set farthest [expr {max($farthest, [spare_nearest {*}$register $::spare_places])}]
  }
  puts [format "spares: %s registers at most %.1f um from a module" $pattern [spare_um $farthest]]
  set ::spare_farthest [expr {max($::spare_farthest, [spare_um $farthest])}]
}
set index 0
foreach place [concat $::spare_places $::spare_strip_places] {
  puts [format "spares: module %02d at (%.1f, %.1f) um, %s" $index [spare_um [lindex $place 0]] [spare_um [lindex $place 1]] [lrange $place 2 end]]
  incr index
}
if {$::spare_dry} {
  return
}

# CELLS
# A module's cells are packed into rows beside its place and legalized by the flow's detailed placement.
# Strip modules sit in rows that the placer is kept out of, so each of their cells takes a free site there at
# once and is held FIRM.
set ::spare_site_width [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]

proc spare_tie_cells {prefix loads master pin} {
  set ties {}
  set count 0
  foreach load $loads {
    if {$count % 8 == 0} {
      set tie [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] "${prefix}_$count"]
      set net [odb::dbNet_create $::spare_block "${prefix}_net_$count"]
      [$tie findITerm $pin] connect $net
      lappend ties $tie
    }
    $load connect $net
    incr count
  }
  foreach tie $ties {
    [[$tie findITerm $pin] getNet] setDoNotTouch 1
  }
  return $ties
}

# Boxes of the placed cells within 200 um of (x, y).
proc spare_occupied {x y} {
  set window [spare_dbu 200.0]
  set occupied {}
  foreach inst [$::spare_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) < $window + [$box getDX] && abs([$box yMin] - $y) < $window + [$box getDY]} {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $occupied
}

# Free site of the given width nearest to (x, y) in a row outside the keep-outs.
proc spare_free_spot {width x y occupied} {
  set best ""
  set best_gap 0
  set window [spare_dbu 200.0]
  foreach row $::spare_rows {
    lassign $row xl yl xh yh orient
    if {abs($yl - $y) > $window || $xh < $x - $window || $xl > $x + $window} {
      continue
    }
    if {[spare_inside [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}] $::spare_keepouts]} {
      continue
    }
    for {set sx $xl} {$sx + $width <= $xh} {incr sx $::spare_site_width} {
      set clear 1
      foreach box $occupied {
        lassign $box bxl byl bxh byh
        if {$sx < $bxh && $sx + $width > $bxl && $yl < $byh && $yh > $byl} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set gap [expr {abs($sx - $x) + abs($yl - $y)}]
        if {$best eq "" || $gap < $best_gap} {
          set best [list $sx $yl $orient]
          set best_gap $gap
        }
      }
    }
  }
  return $best
}

proc spare_build {index place recipe strip} {
  lassign $place x y clock
  set prefix [format "spare%02d" $index]
  set cells {}
  set low {}
  set high {}
  foreach {master count} $recipe {
    for {set n 0} {$n < $count} {incr n} {
      set kind [string map {sg13g2_ {}} $master]
      set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] "${prefix}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect [[$::spare_block findBTerm $clock] getNet] }
          SCE { $iterm connect [[$::spare_block findBTerm scan_en] getNet] }
          SCD { }
          RESET_B { lappend high $iterm }
          default { lappend low $iterm }
        }
      }
      if {[$inst findITerm SCD] eq "NULL"} {
        lappend ::spare_held $inst
      }
      lappend cells $inst
    }
  }
  foreach tie [concat [spare_tie_cells ${prefix}_tielo $low sg13g2_tielo L_LO] [spare_tie_cells ${prefix}_tiehi $high sg13g2_tiehi L_HI]] {
    lappend ::spare_held $tie
    lappend cells $tie
  }

  if {$strip} {
    set occupied [spare_occupied $x $y]
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set spot [spare_free_spot $width $x $y $occupied]
      if {$spot eq ""} {
        error "spares: no free site for [$inst getName]"
      }
      lassign $spot sx sy orient
      $inst setOrient $orient
      $inst setLocation $sx $sy
      $inst setPlacementStatus FIRM
      lappend occupied [list $sx $sy [expr {$sx + $width}] [expr {$sy + $::spare_row_height}]]
    }
    return $cells
  }

  # Two or three rows of about 30 um beside the place, in the row grid.
  set row_width [spare_dbu 30.0]
  set left [expr {$x - $row_width / 2}]
  set cx $left
  set cy [expr {$y - ($y - [lindex [lindex $::spare_rows 0] 1]) % $::spare_row_height}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cx + $width > $left + $row_width} {
      set cx $left
      incr cy $::spare_row_height
    }
    $inst setLocation [expr {$cx - $cx % $::spare_site_width}] $cy
    $inst setPlacementStatus PLACED
    incr cx $width
  }
  return $cells
}

set clocks [dict create]
foreach unit $::spare_units {
  dict set clocks [lindex $unit 2] 1
}
dict set clocks $::spare_spread_clock 1
foreach clock [dict keys $clocks] {
  if {[$::spare_block findBTerm $clock] eq "NULL" || [[$::spare_block findBTerm $clock] getNet] eq "NULL"} {
    error "spares: no net on the clock port $clock"
  }
}
if {[$::spare_block findBTerm scan_en] eq "NULL" || [[$::spare_block findBTerm scan_en] getNet] eq "NULL"} {
  error "spares: no net on scan_en"
}

set ::spare_held {}
set index 0
set total 0
set area 0
foreach place $::spare_places {
  foreach inst [spare_build $index $place $::spare_module 0] {
    incr total
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  incr index
}
foreach place $::spare_strip_places {
  foreach inst [spare_build $index $place $::spare_strip_module 1] {
    incr total
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  incr index
}
global_connect

# Repair and the tree builder leave the gates and ties alone. A flip-flop held so would stop the tree builder.
foreach inst $::spare_held {
  $inst setDoNotTouch 1
}
puts [format "spares: %d modules, %d cells, %.1f um2" $index $total [expr {$area / $::spare_dbu / $::spare_dbu}]]
