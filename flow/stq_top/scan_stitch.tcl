# SCAN CHAINS
# Chain i of 0 to 3 enters at scan_in[i], passes chain i of each bank, then the clk flip-flops
# of one of four bands from south to north, and leaves at scan_out[i]. Chain 4 holds the hclk
# flip-flops alone. The top's part of each chain is stitched by location after global
# placement, and runs west along the lower half of its band and back east along the upper half.

# The flow sources hooks inside a procedure, so the values that the procedures read are global.
global block
set block [ord::get_db_block]

# Clock port that reaches a net through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# The flip-flop of the same clock that alone reads this one's output on its data pin, if any
proc follower {inst} {
  set sinks {}
  foreach pin {Q Q_N} {
    set output [$inst findITerm $pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]]} {
      return ""
    }
    foreach sink [[$output getNet] getITerms] {
      if {$sink ne $output} {
        lappend sinks $sink
      }
    }
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set reader [[lindex $sinks 0] getInst]
  if {[[[lindex $sinks 0] getMTerm] getName] ne "D" || [$reader findITerm SCD] eq "NULL" || $reader eq $inst} {
    return ""
  }
  # A reader of the other clock is a synchronizer's first stage. It stays in its own clock's chain, since a
  # chain that changes clock needs a lockup latch.
  if {[clock_source [[$reader findITerm CLK] getNet]] ne [clock_source [[$inst findITerm CLK] getNet]]} {
    return ""
  }
  return $reader
}

# Net at the inner end of a run of port buffers
proc inner_net {net} {
  while {1} {
    set next ""
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
        set next [[[$sink getInst] findITerm X] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Orders flip-flops in a serpentine and keeps each sole follower right behind its leader, so
# that no chain leaves a synchronizer's first stage to another cell or ends on it.
proc chain_order {entries leaders followed} {
  upvar emitted emitted
  set half [expr {[llength $entries] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set inward [lsort -integer -increasing -index 1 [lrange $entries $half end]]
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
  return $order
}

# DOMAINS
set domains [dict create clk {} hclk {}]
set leaders [dict create]
set followed [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set next [follower $inst]
  if {$next ne ""} {
    dict set leaders $inst $next
    dict set followed $next 1
  }
}

# ORDER
set emitted [dict create]
set chains {}
set by_height [lsort -integer -index 2 [dict get $domains clk]]
set band_size [expr {int(ceil([llength $by_height] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chains [chain_order [lrange $by_height [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]] $leaders $followed]
}
lappend chains [chain_order [lsort -integer -index 2 [dict get $domains hclk]] $leaders $followed]
foreach {clock chain} {clk 3 hclk 4} {
  foreach entry [dict get $domains $clock] {
    if {![dict exists $emitted [lindex $entry 0]]} {
      lset chains $chain [concat [lindex $chains $chain] [list [lindex $entry 0]]]
      dict set emitted [lindex $entry 0] 1
    }
  }
}

# STITCH
# The scan outputs are tied low in the RTL: each tie cell gives way to its chain's last flip-flop.
set lengths {}
for {set chain 0} {$chain < 5} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [inner_net [$in_port getNet]]

  # Each arm is passed near bank first, so that every far bank joins its near one through
  # the arm's outer margin.
  if {$chain < 4} {
    foreach name {u_bank2 u_bank3 u_bank1 u_bank0} {
      set bank [$block findInst $name]
      set bank_in [$bank findITerm "scan_in\[$chain\]"]
      set bank_out [$bank findITerm "scan_out\[$chain\]"]
      if {[$bank_in getNet] ne "NULL"} {
        $bank_in disconnect
      }
      $bank_in connect $previous
      if {[$bank_out getNet] eq "NULL"} {
        $bank_out connect [odb::dbNet_create $block "${name}_scan_out\[$chain\]"]
      }
      set previous [$bank_out getNet]
    }
  }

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

  set out_net [$out_port getNet]
  while {1} {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set out_net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not tied off"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  # A port that the tie drove straight gets a buffer of its own beside it, so that the last
  # flip-flop does not drive the pin.
  if {[llength [$out_net getBTerms]] > 0} {
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    set port_box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
    $port_buffer setLocation [$port_box xMin] [$port_box yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_pin\[$chain\]"]
    [$port_buffer findITerm X] connect $port_net
    foreach bterm [$out_net getBTerms] {
      $bterm connect $port_net
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $out_net
  lappend lengths [llength [lindex $chains $chain]]
}
puts "scan stitch: chains of [join $lengths {, }] flip-flops"
