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
    dict lappend modules [scan $number %d] [list $kind $inst]
  }
}
puts "spare modules found: [dict size $modules], planned [expr {$main_modules + $strip_modules}] ($main_modules main, $strip_modules strip)"
if {[dict size $modules] != $main_modules + $strip_modules} {
  fail "[dict size $modules] spare modules, planned [expr {$main_modules + $strip_modules}]"
}

set totals [dict create]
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
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "$where is not connected"
          continue
        }
        switch $pin {
          CLK {
            if {[$net getSigType] ne "CLOCK"} {
              fail "$where is on [$net getName], not a clock net"
            }
          }
          SCE - SCD { }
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
        if {$kind in {tielo tiehi}} {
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
          if {![string match spare* $load_name]} {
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

if {$failures} {
  puts "spare check: FAIL ($failures)"
  exit 1
}
puts "spare check: PASS"
