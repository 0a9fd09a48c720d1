# SCAN CHAINS
# Four chains on scan_in[3:0] and scan_out[3:0], stitched by location after global placement. The flip-flops are
# split into four bands from south to north. Each chain runs west along the lower half of its band and back east
# along the upper half, so that it starts and ends near the port edge.

# The flow sources hooks inside a procedure, so the values that the procedures below read are global.
global block
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

proc scan_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flip-flop that alone reads this one's output on its data pin, if any.
proc follower {inst} {
  set sinks {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach sink [$net getITerms] {
      if {$sink ne $iterm} {
        lappend sinks $sink
      }
    }
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set sink [lindex $sinks 0]
  set reader [$sink getInst]
  if {[[$sink getMTerm] getName] eq "D" && [$reader findITerm SCD] ne "NULL" && $reader ne $inst} {
    return $reader
  }
  return ""
}

# Net at the far end of a run of port buffers, from a port inward.
proc inner_net {net} {
  while {1} {
    set next ""
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {[[$sink getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set next [[$cell findITerm X] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Tie cell that drives a port, through any port buffers.
proc tie_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan stitch: [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [list $cell $net]
    }
    if {![string match sg13g2_buf_* $master]} {
      error "scan stitch: [$net getName] is driven by $master, not by a tie cell"
    }
    set net [[$cell findITerm A] getNet]
  }
}

# ORDER
set flops [scan_flops]
if {[llength $flops] < $chain_count} {
  error "scan stitch: only [llength $flops] scan flip-flops"
}
set leaders [dict create]
set followed [dict create]
foreach inst $flops {
  set next [follower $inst]
  if {$next ne ""} {
    dict set leaders $inst $next
    dict set followed $next 1
  }
}

# A flip-flop that alone feeds another is followed by it at once in the chain, so that no chain leaves a
# synchronizer's first stage to another cell or ends on it.
set by_height [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[centre $inst]}]]
set band_size [expr {int(ceil([llength $by_height] / double($chain_count)))}]
set emitted [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_height [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $outward $inward] {
    set inst [lindex $entry 0]
    if {[dict exists $followed $inst]} {
      continue
    }
    while {$inst ne "" && ![dict exists $emitted $inst]} {
      lappend order $inst
      dict set emitted $inst 1
      set inst [expr {[dict exists $leaders $inst] ? [dict get $leaders $inst] : ""}]
    }
  }
  lappend chains $order
}

# Flip-flops that only feed each other in a ring have no leader outside it.
set rest {}
foreach inst $flops {
  if {![dict exists $emitted $inst]} {
    lappend rest $inst
  }
}
lset chains end [concat [lindex $chains end] $rest]

# STITCH
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [inner_net [$in_port getNet]]

  foreach inst [lindex $chains $chain] {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The tie cell that held the output low gives way to a port buffer beside the last flip-flop.
  lassign [tie_of [$out_port getNet]] tie tie_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  set last [lindex $chains $chain end]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$tie findITerm L_LO] disconnect
  odb::dbInst_destroy $tie
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tie_net
  lappend lengths [llength [lindex $chains $chain]]
}
puts "scan stitch: [llength $flops] flip-flops in chains of [join $lengths {, }]"

# The new port buffers join the supply nets like every other cell.
global_connect
