# RESET STAGES
# Repair buffers a wide reset net as chains of small buffers from wherever its driver stands, and recovery
# through such chains was the top's worst setup path in release 1.0. After global placement each pipelined
# reset stage is therefore moved to its sinks, beside the pin for a bank's stage and to the centre of its
# flip-flops otherwise. A stage with more sinks than the fanout limit gets a tree of its own, which repair
# leaves alone.

# The flow sources hooks inside a procedure, so the values that the procedures below read are global.
global block fanout_limit tree_count held blocks chain_gap
set block [ord::get_db_block]
set fanout_limit 8
set tree_count 0
set held {}
set pin_clearance 6.0

source [file join [file dirname [info script]] reset_find.tcl]

proc centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setOrigin [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Sinks behind the buffers and inverters that synthesis put on a net, each as {iterm x y parity}, with the
# parity of the inverters on its way, and those buffers and inverters with their nets
proc sinks_behind {net} {
  set sinks {}
  set cells {}
  set nets {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[llength [$net getBTerms]]} {
      error "reset stages: net [$net getName] of a reset stage reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set inverting [string match sg13g2_inv_* $master]
        set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
        lappend cells $inst
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output [expr {$inverting ? !$parity : $parity}]
        }
      } else {
        lappend sinks [list $iterm {*}[centre $iterm] $parity]
      }
    }
  }
  return [list $sinks $cells $nets]
}

# Sinks of one polarity: at most the fanout limit straight on the net, more through a tree of their own
proc drive {name net sinks} {
  if {[llength $sinks] <= $::fanout_limit} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return 0
  }
  return [build_tree $name $net $sinks]
}

# Splits points {item x y} into groups of at most the fanout limit, halving along the wider spread.
proc clusters {points} {
  if {[llength $points] <= $::fanout_limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

# Drives each group from a new buffer at its centre, level by level, until one buffer drives the rest. The
# points are the sinks' iterms with their places, and the buffers' inputs at the levels above.
proc build_tree {name root_net points} {
  set level 0
  while {1} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set groups [expr {[llength $points] <= $::fanout_limit ? [list $points] : [clusters $points]}]
    if {[llength $groups] == 1} {
      set master [[ord::get_db] findMaster sg13g2_buf_16]
    }
    set next {}
    foreach group $groups {
      set x 0
      set y 0
      foreach point $group {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $::block $master "${name}_buffer_$::tree_count"]
      set net [odb::dbNet_create $::block "${name}_net_$::tree_count"]
      incr ::tree_count
      move_to $buffer $x $y
      [$buffer findITerm X] connect $net
      foreach point $group {
        set sink [lindex $point 0]
        $sink disconnect
        $sink connect $net
      }
      lappend ::held $net $buffer
      lappend next [list [$buffer findITerm A] $x $y]
    }
    if {[llength $next] == 1} {
      [lindex $next 0 0] connect $root_net
      return $level
    }
    set points $next
  }
}

# STAGES
# The core reset's synchronizer stays by its port, and every stage behind it moves.
set stages {}
foreach entry [reset_muxes $block] {
  lassign $entry kind flop mux
  if {$kind eq "stage"} {
    lappend stages [list $flop $mux]
  }
}
if {![llength $stages]} {
  puts "reset stages: none in this netlist"
  return
}

foreach stage $stages {
  lassign $stage flop mux
  set net [[$mux findITerm X] getNet]
  lassign [sinks_behind $net] sinks cells nets
  if {![llength $sinks]} {
    puts "reset stages: [$flop getName] drives nothing"
    continue
  }
  set bank_pin ""
  foreach sink $sinks {
    if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      set bank_pin [lindex $sink 0]
    }
  }

  # A bank's stage stands outside the bank's edge, next to its pin.
  if {$bank_pin ne ""} {
    lassign [centre $bank_pin] x y
    set box [[$bank_pin getInst] getBBox]
    set step [ord::microns_to_dbu $pin_clearance]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
      0 { set x [expr {[$box xMin] - $step}] }
      1 { set x [expr {[$box xMax] + $step}] }
      2 { set y [expr {[$box yMin] - $step}] }
      3 { set y [expr {[$box yMax] + $step}] }
    }
  } else {
    set x 0
    set y 0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
  }
  move_to $flop $x $y
  move_to $mux [expr {$x + [[$flop getMaster] getWidth]}] $y

  # The buffers and inverters of synthesis go, and the sinks are driven afresh. Sinks that take the reset
  # inverted hang from one inverter at their centre.
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach old [lsort -unique $nets] {
    odb::dbNet_destroy $old
  }
  set name [string map {. _ [ _ ] _ \\ {} $ _} [$mux getName]]_reset
  set even [lsearch -all -inline -index 3 $sinks 0]
  set odd [lsearch -all -inline -index 3 $sinks 1]
  set levels [drive $name $net $even]
  if {[llength $odd]} {
    set x_odd 0
    set y_odd 0
    foreach sink $odd {
      set x_odd [expr {$x_odd + [lindex $sink 1]}]
      set y_odd [expr {$y_odd + [lindex $sink 2]}]
    }
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] "${name}_inverter"]
    move_to $inverter [expr {$x_odd / [llength $odd]}] [expr {$y_odd / [llength $odd]}]
    set inverted [odb::dbNet_create $block "${name}_inverted"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    set levels [expr {max($levels, [drive ${name}_inverted $inverted $odd])}]
  }
  # Repair leaves the tree as built.
  if {$levels} {
    lappend held $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set held {}
  puts [format "reset stages: %s at (%.1f %.1f), %d sinks (%d inverted), %d buffers and inverters of synthesis removed, %d tree levels" \
    [$flop getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $sinks] [llength $odd] [llength $cells] $levels]
}
# CORE RESET TO FAR STAGES
# Repair buffered the core reset to the far bank's stage as two interleaved chains of small buffers with turns
# (5.3 ns for 3.4 mm, the top's worst recovery path). A stage that far from its source is cleared through a chain
# of its own: strong buffers at an even pitch along the shortest path that stays clear of the banks and of the
# closed inner margins, passing a bank in its way along one of its edges. Repair leaves the chain as built.
set chain_reach 2000.0
set chain_pitch 400.0
set chain_gap 8.0
set blocks {}
set boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
  }
}
foreach box $boxes {
  lappend blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc segment_clear {x1 y1 x2 y2} {
  foreach box $::blocks {
    lassign $box xl yl xh yh
    if {max($x1, $x2) > $xl - 1.0 && min($x1, $x2) < $xh + 1.0 && max($y1, $y2) > $yl - 1.0 && min($y1, $y2) < $yh + 1.0} {
      return 0
    }
  }
  return 1
}

# Shortest clear path of straight pieces, as a list of points {x y} in microns
proc clear_path {sx sy dx dy} {
  set candidates [list [list $sx $sy $dx $sy $dx $dy] [list $sx $sy $sx $dy $dx $dy]]
  foreach box $::blocks {
    lassign $box xl yl xh yh
    foreach y [list [expr {$yl - $::chain_gap}] [expr {$yh + $::chain_gap}]] {
      lappend candidates [list $sx $sy $sx $y $dx $y $dx $dy]
    }
    foreach x [list [expr {$xl - $::chain_gap}] [expr {$xh + $::chain_gap}]] {
      lappend candidates [list $sx $sy $x $sy $x $dy $dx $dy]
    }
  }
  set best ""
  set best_length 1e12
  foreach points $candidates {
    set clear 1
    set length 0.0
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
      set clear [expr {$clear && [segment_clear $x1 $y1 $x2 $y2]}]
      set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    if {$clear && $length < $best_length} {
      set best $points
      set best_length $length
    }
  }
  return [list $best $best_length]
}

# Point at a distance along a path
proc along {points distance} {
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set piece [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $piece && $piece > 0} {
      set share [expr {$distance / $piece}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $piece}]
  }
  return [lrange $points end-1 end]
}

foreach stage $stages {
  lassign $stage flop mux
  set reset [$flop findITerm RESET_B]
  set source [logic_driver [$reset getNet]]
  if {$source eq ""} {
    continue
  }
  lassign [centre $source] sx sy
  lassign [centre $reset] dx dy
  lassign [clear_path [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] points length
  if {$points eq "" || $length < $chain_reach} {
    continue
  }
  set name [string map {. _ [ _ ] _ \\ {} $ _} [$flop getName]]_chain
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count [expr {int(ceil($length / $chain_pitch))}]
  set input [$source getNet]
  $reset disconnect
  for {set index 0} {$index < $count} {incr index} {
    lassign [along $points [expr {$index * $length / $count}]] x y
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
    move_to $buffer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_net_$index]
    [$buffer findITerm X] connect $input
    lappend held $buffer $input
  }
  $reset connect $input
  foreach object $held {
    $object setDoNotTouch 1
  }
  set held {}
  puts [format "reset stages: %s cleared through %d buffers over %.0f um, by (%s)" [$flop getName] $count $length \
    [join [lmap {x y} [lrange $points 2 end-2] {format "%.1f %.1f" $x $y}] ", "]]
}

global_connect
