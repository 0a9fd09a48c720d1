set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "PASS $text"
}

foreach variable {TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS BANK_DEF BANK_SDC FLOW_CONFIG ROUTE_SCRIPT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setting $variable is missing"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(BANK_DEF)

# An edit script, when one is named, changes the layout before it is checked (tests/cases).
if {[info exists ::env(BANK_EDIT)] && $::env(BANK_EDIT) ne ""} {
  source $::env(BANK_EDIT)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# TARGETS
set utilization_target 52.0
# Placement comes before the clock tree and hold repair, which add several points, so the window is wide.
set utilization_tolerance 8.0
set macro_margin 20.0
set macro_halo 4.0
set chain_count 4
set top_signal_layer Metal5
set grid_step 5

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "utilization [format %.1f $utilization]% is outside $utilization_target +- $utilization_tolerance%"
} else {
  pass "utilization [format %.1f $utilization]% (target $utilization_target +- $utilization_tolerance%)"
}

# MACROS
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set index_count 0
set line_count 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[string match RM_IHPSG13_1P_64x64_* $master]} {
    incr index_count
    if {$orient ne "R0"} {
      fail "macro $name is $orient, the index row is R0 (pins down)"
    }
    if {abs([um [$die yMax]] - [um [$box yMax]] - $macro_margin) > 0.01} {
      fail "macro $name stands [format %.2f [expr {[um [$die yMax]] - [um [$box yMax]]}]] um from the north edge"
    }
  } elseif {[string match RM_IHPSG13_1P_256x48_* $master]} {
    incr line_count
    if {$orient ne "MX"} {
      fail "macro $name is $orient, the line row is MX (pins up)"
    }
    if {abs([um [$box yMin]] - [um [$die yMin]] - $macro_margin) > 0.01} {
      fail "macro $name stands [format %.2f [expr {[um [$box yMin]] - [um [$die yMin]]}]] um from the south edge"
    }
  } else {
    fail "macro $name is an unexpected $master"
  }
  if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {low high} [list [$box xMin] [$die xMin] [$box yMin] [$die yMin]] {
    if {[um [expr {$low - $high}]] < $macro_margin - 0.01} {
      fail "macro $name is closer than $macro_margin um to the west or south edge"
    }
  }
  foreach {low high} [list [$die xMax] [$box xMax] [$die yMax] [$box yMax]] {
    if {[um [expr {$low - $high}]] < $macro_margin - 0.01} {
      fail "macro $name is closer than $macro_margin um to the east or north edge"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {[um [expr {max($gap_x, $gap_y)}]] < $macro_margin - 0.01} {
      fail "macros [$first getName] and [$second getName] stand closer than $macro_margin um"
    }
  }
}
if {$index_count != 2 || $line_count != 3} {
  fail "expected two 64x64 and three 256x48 macros, found $index_count and $line_count"
} elseif {$failures == $before} {
  pass "macro rows: two 64x64 north in R0, three 256x48 south in MX, $macro_margin um apart and from the edges"
}

# KEEP-OUTS
# No row and no placed cell may enter a macro's halo.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr intruders
      if {$intruders <= 10} {
        fail "row [$row getName] enters the halo of [$inst getName]"
      }
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$cell getName] lies in the halo of [$inst getName]"
      }
    }
  }
}
if {!$intruders} {
  pass "no row or cell within $macro_halo um of a macro"
}

# PINS
set east_side {req_* cmd_* rsp_* vis_* drn_* done_* crd_return init_done clk rst_n test_mode scan_en scan_in*
               scan_out* ft_req_i* ft_rsp_o*}
set west_side {ft_req_o* ft_rsp_i*}
set east_heights {}
set west_pins {}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach pattern $east_side {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  foreach pattern $west_side {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    incr wrong
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set layers [lsort [lmap box $boxes {[$box getTechLayer] getName}]]
  set places [lsort -unique [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
  if {$layers ne {Metal3 Metal4} || [llength $places] != 1} {
    fail "port $name has shapes on $layers, not one box on Metal3 and Metal4"
    incr wrong
    continue
  }
  lassign [lindex $places 0] x1 y1 x2 y2
  set at ""
  if {$x2 == [$die xMax]} {
    set at east
  } elseif {$x1 == [$die xMin]} {
    set at west
  }
  if {$side eq "" || $at ne $side} {
    fail "port $name lies on the [expr {$at eq "" ? "inside" : $at}] edge, not the [expr {$side eq "" ? "unknown" : $side}] edge"
    incr wrong
    continue
  }
  if {$side eq "east" && ![string match ft_* $name]} {
    dict set east_heights [expr {$y1 + $y2}] $name
  } elseif {$side eq "west"} {
    lappend west_pins [list $name [expr {$y1 + $y2}]]
  }
}
foreach entry $west_pins {
  lassign $entry name height
  if {![dict exists $east_heights $height]} {
    fail "feedthrough $name faces no own pin on the east edge"
    incr wrong
  }
}
if {!$wrong} {
  pass "signal ports on their edges, each on Metal3 and Metal4, feedthroughs facing their own pins"
}

# SCAN CHAINS
proc is_scan_data {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}
# Sinks on a net and behind buffers and inverter pairs on it: scan data pins and ports.
proc chain_sinks {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_data $iterm] && !$inverted} {
        lappend found [list flop $cell]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$cell findITerm X] getNet] $inverted
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
        lappend nets [[$cell findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flip-flops have no scan input"
}
set visited [dict create]
set chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set sinks [lsearch -all -inline -index 0 [chain_sinks $net] flop]
    set ports [lsearch -all -inline -index 0 [chain_sinks $net] port]
    set next {}
    foreach sink $sinks {
      if {![dict exists $visited [lindex $sink 1]]} {
        lappend next [lindex $sink 1]
      }
    }
    if {[llength $next] == 1} {
      set flop [lindex $next 0]
      dict set visited $flop $chain
      incr length
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    if {[llength $next] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      set end "scan_out\[$chain\]"
    }
    break
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] stops after $length flip-flops without reaching scan_out\[$chain\]"
  } else {
    incr chains
    puts "  chain $chain: $length flip-flops"
  }
}
if {[dict size $visited] != $scan_flops} {
  fail "the chains hold [dict size $visited] of $scan_flops scan flip-flops"
}
if {$chains == $chain_count && [dict size $visited] == $scan_flops && !$plain_flops} {
  pass "$chain_count scan chains hold all $scan_flops flip-flops"
}

# ROUTING LAYERS
set text [read [open $::env(FLOW_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer] || $max_layer ne $top_signal_layer} {
  fail "the flow's MAX_ROUTING_LAYER is not $top_signal_layer"
}
set text [read [open $::env(ROUTE_SCRIPT)]]
if {![regexp {set_routing_layers -signal (Metal[1-5])-(\S+)} $text -> low high] || $high ne $top_signal_layer} {
  fail "the router's signal layers do not end at $top_signal_layer"
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
        && [[$decoder getLayer] getName] ni $allowed} {
      incr high_wires
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal shapes lie above $top_signal_layer"
} else {
  pass "signals and pins stay on Metal1 to $top_signal_layer"
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
    incr loose
  }
}
if {!$loose} {
  pass "every supply pin is on VDD or VSS, and both grids are connected"
}

# SUPPLY PINS AND BAND STRAPS
# The top joins the bank's TopMetal1 supply pins from its own stubs at the south edge, so each net has pins that
# reach within 2 um of that edge and none outside the die. The band between the macro rows has Metal5 straps of
# each net.
set pin_reach 2.0
set band_low [um [$die yMin]]
set band_high [um [$die yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
  } else {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  }
}
set before $failures
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    fail "supply $name has no net or no port"
    continue
  }
  set lowest ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "supply pin of $name at ([um [$box xMin]], [um [$box yMin]]) lies outside the die"
      }
      if {$lowest eq "" || [$box yMin] < $lowest} {
        set lowest [$box yMin]
      }
    }
  }
  if {$lowest eq "" || [um [expr {$lowest - [$die yMin]}]] > $pin_reach} {
    fail "supply pins of $name end [expr {$lowest eq "" ? "nowhere" : [format %.2f [um [expr {$lowest - [$die yMin]}]]]}] um from the south edge"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [um [$box yMin]] > $band_low
          && [um [$box yMax]] < $band_high && [$box getDX] > [$box getDY]} {
        incr straps
      }
    }
  }
  if {!$straps} {
    fail "the band has no Metal5 strap of $name"
  }
}
if {$failures == $before} {
  pass "TopMetal1 supply pins inside the die and within $pin_reach um of the south edge, Metal5 straps in the band"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
utl::teeStringBegin
read_sdc $::env(BANK_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found} $messages]
if {$unmatched} {
  fail "$unmatched constraint objects match nothing"
}
utl::teeStringBegin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp -line {^Warning: There (is|are) .*} $messages line]} {
  fail "check_setup: $line"
} elseif {!$unmatched} {
  pass "every constraint matches, and every endpoint is constrained"
}

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
