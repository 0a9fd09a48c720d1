# Counts the spare modules of a final layout by kind, checks their tie-offs and open outputs, and measures the
# distance from every control register to its nearest module against the level's spare plan.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(SPARE_PLAN)
if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne ""} {
  puts "edit: $::env(SPARE_EDIT)"
  source $::env(SPARE_EDIT)
}
set failures 0

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Port that reaches a net through buffers, inverters and delay cells only, or through clock gates too when
# gates is 1
proc port_through {net gates} {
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
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dly[a-z0-9]*)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$gates && [$driver findITerm GATE] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A scan input, or a buffer or delay cell that leads only to scan inputs or ports.
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set cell [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [[$cell getMaster] getName]]} {
    return 0
  }
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output && ![scan_load $load]} {
        return 0
      }
    }
  }
  return 1
}

# EXPECTED MODULES
# A module's ties follow from its loads: every input but the clock, scan enable, scan data and reset pins is
# tied low, resets high, at most eight pins to a tie cell.
proc expected_kinds {recipe} {
  set kinds [dict create]
  set low 0
  set high 0
  foreach {master count} $recipe {
    dict incr kinds [string map {sg13g2_ {}} $master] $count
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getName] {
        CLK - SCE - SCD { }
        RESET_B { incr high $count }
        default { incr low $count }
      }
    }
  }
  if {$low} {
    dict set kinds tielo [expr {($low + 7) / 8}]
  }
  if {$high} {
    dict set kinds tiehi [expr {($high + 7) / 8}]
  }
  return $kinds
}

# USED SPARES
# A metal-only ECO's change list names the spares that it rewired. They are counted, but their pins are free.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set file [open $::env(SPARE_USED)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(untie|tie) (spare[^/ ]+)/} $line -> action name] || [regexp {^drive \S+ from (spare[^/ ]+)/} $line -> name]} {
      dict set used $name 1
    }
  }
  close $file
  puts "spares used by the ECO: [dict size $used]"
  if {[dict size $used] == 0} {
    fail "$::env(SPARE_USED) names no spare"
  }
}

set used_modules [dict create]
foreach name [dict keys $used] {
  regexp {^spare(\d+)_} $name -> number
  dict set used_modules [scan $number %d] 1
}

# Clock of each main module, in the order that the insertion places them
set module_clocks {}
foreach unit $::spare_units {
  lassign $unit pattern count clock
  lappend module_clocks {*}[lrepeat $count $clock]
}
lappend module_clocks {*}[lrepeat [expr {$::spare_reach_modules + $::spare_spread}] $::spare_spread_clock]

set main_modules [expr {$::spare_reach_modules + $::spare_spread}]
foreach unit $::spare_units {
  incr main_modules [lindex $unit 1]
}
set strip_modules [llength $::spare_strips]
set main_kinds [expected_kinds $::spare_module]
set strip_kinds [expr {$strip_modules ? [expected_kinds $::spare_strip_module] : {}}]

# MODULES FOUND
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare(\d+)_(.+)_\d+$} [$inst getName] -> number kind]} {
    set master_kind [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    if {$master_kind ne $kind} {
      fail "[$inst getName] is a $master_kind"
    }
    dict lappend modules [scan $number %d] [list $master_kind $inst]
  }
}
puts "spare modules found: [dict size $modules], planned [expr {$main_modules + $strip_modules}] ($main_modules main, $strip_modules strip)"
if {[dict size $modules] != $main_modules + $strip_modules} {
  fail "[dict size $modules] spare modules, planned [expr {$main_modules + $strip_modules}]"
}

set totals [dict create]
set spare_leaves [dict create]
set centres {}
set cell_count 0
set area 0.0
for {set number 0} {$number < $main_modules + $strip_modules} {incr number} {
  if {![dict exists $modules $number]} {
    fail "spare module $number is missing"
    continue
  }
  set expected [expr {$number < $main_modules ? $main_kinds : $strip_kinds}]
  set found [dict create]
  set sx 0
  set sy 0
  foreach entry [dict get $modules $number] {
    lassign $entry kind inst
    dict incr found $kind
    dict incr totals $kind
    incr cell_count
    set box [$inst getBBox]
    set area [expr {$area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]

    # TIE-OFFS AND OUTPUTS
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      set where "[$inst getName]/$pin"
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "$where is not connected"
          continue
        }
        switch $pin {
          CLK {
            set clock [lindex $module_clocks $number]
            if {$number >= $main_modules || [port_through $net 0] ne $clock} {
              fail "$where is not on the free-running tree of $clock"
            }
            # A leaf that clocks spares alone is a branch of the tree of their own, which costs power.
            set real_sinks 0
            foreach sink [$net getITerms] {
              if {![$sink isOutputSignal] && ![string match spare* [[$sink getInst] getName]]} {
                incr real_sinks
              }
            }
            if {$real_sinks == 0} {
              dict lappend spare_leaves [$net getName] [$inst getName]
            }
          }
          SCE {
            if {[port_through $net 0] ne "scan_en"} {
              fail "$where is not on the scan enable"
            }
          }
          SCD { }
          RESET_B {
            if {[driver_master $net] ne "sg13g2_tiehi"} {
              fail "$where is not tied high"
            }
          }
          default {
            if {[driver_master $net] ne "sg13g2_tielo"} {
              fail "$where is not tied low"
            }
          }
        }
        continue
      }
      # Outputs: a tie drives spare inputs only, a flip-flop's Q the scan chain only, the rest nothing.
      if {$net eq "NULL"} {
        if {$kind in {tielo tiehi} && ![dict exists $used_modules $number]} {
          fail "$where drives nothing"
        }
        continue
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set load_name [[$load getInst] getName]
        set load_pin [[$load getMTerm] getName]
        if {$kind in {tielo tiehi}} {
          if {[lindex [split $load_name _] 0] ne [lindex [split [$inst getName] _] 0] && ![dict exists $used $load_name]} {
            fail "$where also ties $load_name/$load_pin"
          }
        } elseif {$pin ne "Q" || ![scan_load $load]} {
          fail "$where drives $load_name/$load_pin"
        }
      }
      if {$kind in {tielo tiehi} && [llength [$net getITerms]] > 9} {
        fail "$where ties [expr {[llength [$net getITerms]] - 1}] pins, over 8"
      }
      if {[llength [$net getBTerms]] && $pin ne "Q"} {
        fail "$where drives a port"
      }
    }
  }
  foreach kind [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$want != $have} {
      fail "spare module $number holds $have $kind, planned $want"
    }
  }
  set count [llength [dict get $modules $number]]
  if {$number < $main_modules} {
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}
foreach kind [lsort [dict keys $totals]] {
  puts [format "spare cells: %-8s %4d" $kind [dict get $totals $kind]]
}
puts [format "spare cells: %d in all, %.1f um2" $cell_count $area]
# A leaf of spares alone may hang on the tree like any leaf, but a branch above it that serves spares alone
# would be a tree of their own.
dict for {leaf sinks} $spare_leaves {
  puts "spare clock leaves: $leaf clocks [join $sinks {, }] alone"
  set driver ""
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set others 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver} {
      continue
    }
    set sibling_leaf ""
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set sibling_leaf [[$output getNet] getName]
      }
    }
    if {![dict exists $spare_leaves $sibling_leaf]} {
      incr others
    }
  }
  if {$others == 0 && [llength [$parent getBTerms]] == 0} {
    fail "$leaf hangs on [$parent getName], a branch that serves spares alone"
  }
}
puts "spare clock leaves: [dict size $spare_leaves] with spare sinks alone, plan at most $::spare_own_leaves"
if {[dict size $spare_leaves] > $::spare_own_leaves} {
  fail "[dict size $spare_leaves] clock leaves drive spares alone, over $::spare_own_leaves"
}

# DISTANCES
# From the centre of every control register to the mean place of the nearest main module's cells.
set farthest 0.0
foreach unit $::spare_units {
  lassign $unit pattern
  set unit_farthest 0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL" || ![string match $pattern [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
      lassign $centre cx cy
      set gap [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest < 0 || $gap < $nearest} {
        set nearest $gap
      }
    }
    set unit_farthest [expr {max($unit_farthest, $nearest)}]
  }
  if {$registers == 0} {
    fail "no register matches $pattern"
  }
  set unit_farthest [expr {$unit_farthest / double($dbu)}]
  puts [format "spare reach: %-14s %5d registers, farthest %.1f um from a module" $pattern $registers $unit_farthest]
  set farthest [expr {max($farthest, $unit_farthest)}]
}
puts [format "spare reach: farthest control register %.1f um from a module, plan at most %.1f um" $farthest $::spare_reach]
if {$farthest > $::spare_reach} {
  fail [format "a control register lies %.1f um from its nearest spare module, over %.1f um" $farthest $::spare_reach]
}

# RESET LEAVES
# A spare flip-flop that becomes a register with a reset takes RESET_B from a reset net of its clock's domain
# that still has room under the fanout limit of 8. The nearest pin of such a net is measured from each main
# module, against the plan's figure.
set reset_nets [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [string match spare* [$inst getName]] || [$reset getNet] eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  if {[dict exists $reset_nets [$net getName]] || [llength [$net getITerms]] > 8} {
    continue
  }
  dict set reset_nets [$net getName] [list [port_through [[$inst findITerm CLK] getNet] 1] $net]
}
set farthest_reset 0.0
for {set number 0} {$number < $main_modules} {incr number} {
  if {![dict exists $modules $number]} {
    continue
  }
  lassign [lindex $centres $number] cx cy
  set clock [lindex $module_clocks $number]
  set nearest -1
  dict for {name entry} $reset_nets {
    lassign $entry domain net
    if {$domain ne $clock} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
      if {$nearest < 0 || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  if {$nearest < 0} {
    fail "spare module $number has no reset net of $clock with room"
    continue
  }
  if {[info exists ::env(SPARE_VERBOSE)]} {
    puts [format "spare reset: module %d (%s) %.1f um" $number $clock [expr {$nearest / double($dbu)}]]
  }
  set farthest_reset [expr {max($farthest_reset, $nearest / double($dbu))}]
}
puts [format "spare reset: farthest module %.1f um from a reset net of its domain with room, plan at most %.1f um" \
  $farthest_reset $::spare_reset_reach]
if {$farthest_reset > $::spare_reset_reach} {
  fail [format "a spare module lies %.1f um from the nearest reset net with room, over %.1f um" $farthest_reset $::spare_reset_reach]
}

if {$failures} {
  puts "spare check: FAIL ($failures)"
  exit 1
}
puts "spare check: PASS"
