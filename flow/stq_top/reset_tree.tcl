# CORE RESET TREES
# Where the synchronized core reset goes, through the pipelined stages where the RTL has them, and the recovery
# slack at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE).odb
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage_number >= 5} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]

proc at {box} {
  format "(%.1f %.1f)" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Region of a point: the corner region, the south arm or the east arm
set corner_west [expr {[ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]] + 30.0}]
proc region {x y} {
  if {$y < $::inner_y} {
    return [expr {$x > $::corner_west ? "corner" : "south arm"}]
  }
  return "east arm"
}

# TREES
# A tree starts at the output of a reset mux (the synchronizer's test bypass or a stage's) and runs through
# buffers and inverters to its sinks.
proc tree {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

source [file join [file dirname [info script]] reset_find.tcl]

set roots {}
set starts {}
foreach entry [reset_muxes $block] {
  lassign $entry kind flop mux
  if {$kind eq "stage" || [source_port [[$flop findITerm RESET_B] getNet]] eq "rst_n"} {
    lappend roots $mux
    lappend starts [$flop getName]
    puts "reset: $kind [$flop getName] at [at [$flop getBBox]], mux [$mux getName] at [at [$mux getBBox]]"
  }
}
if {![llength $roots]} {
  puts "FAIL no core reset mux found"
  exit 1
}
set port [$block findBTerm rst_n]
foreach bpin [$port getBPins] {
  puts "reset: port rst_n at [at [lindex [$bpin getBoxes] 0]]"
}
foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
  set net [[$root findITerm X] getNet]
  lassign [tree $net] buffers sinks
  puts "reset tree [$root getName] at [at [$root getBBox]], net [$net getName]: [llength $sinks] sinks, [llength $buffers] buffers"
  set kinds [dict create]
  foreach buffer $buffers {
    dict incr kinds [[$buffer getMaster] getName]
  }
  puts "  buffers: [lsort -stride 2 -index 0 $kinds]"
  set groups [dict create]
  foreach sink $sinks {
    set inst [$sink getInst]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst getMaster] isBlock]} {
      lassign [$sink getAvgXY] found px py
      puts [format "  bank pin %s/%s at (%.1f %.1f)" [$inst getName] [[$sink getMTerm] getName] \
        [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
      continue
    }
    set key "[region $x $y] [[$sink getMTerm] getName]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 1e9 1e9 -1e9 -1e9 0.0 0.0]
    }
    lassign [dict get $groups $key] count xl yl xh yh sx sy
    dict set groups $key [list [incr count] [expr {min($xl, $x)}] [expr {min($yl, $y)}] [expr {max($xh, $x)}] \
      [expr {max($yh, $y)}] [expr {$sx + $x}] [expr {$sy + $y}]]
  }
  dict for {key value} $groups {
    lassign $value count xl yl xh yh sx sy
    puts [format "  %s: %d pins in (%.0f %.0f) (%.0f %.0f), centre (%.1f %.1f)" $key $count $xl $yl $xh $yh \
      [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}

# RECOVERY
# Worst recovery paths from each reset flip-flop, by region of their end
set starts [get_cells $starts]
set worst [dict create]
foreach path [find_timing_paths -from [get_pins -quiet -of_objects $starts -filter "direction == output"] \
                -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path endpoint]
  set inst [$block findInst [get_full_name [get_property $end instance]]]
  if {$inst eq "NULL"} {
    set key port
  } elseif {[[$inst getMaster] isBlock]} {
    set key [$inst getName]
  } else {
    set box [$inst getBBox]
    set key [region [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  set key "[get_full_name [get_property $path startpoint]] to $key"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name $end] $path]
  }
}
dict for {key value} $worst {
  lassign $value slack end path
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  puts [format "recovery %s: worst %.3f ns at %s, arrival %.3f ns, %d cells" $key $slack $end \
    [get_property $path arrival] $cells]
}
report_checks -from [get_pins -of_objects $starts -filter "direction == output"] -path_delay max \
  -fields {fanout cap slew} -digits 3
