source [file join [file dirname [info script]] .. spares clock_join.tcl]

# The spare flip-flops are held again before any repair.
set ::spare_flops_held 1
source [file join [file dirname [info script]] .. spares flops.tcl]

# FEEDTHROUGH WIRES
# Each feedthrough bit crosses the bank as one wire between its two repeaters. Repair here once split such a
# wire with an inv_1 and inv_2 pair, which sign-off read 0.16 ns slower than the plain wire (ft_req[32], +0.628 ns
# against the +0.79 ns that the plain feedthroughs keep), so the crossing wires are held by dont_touch.
set crossings 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_ft.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[string match u_ft.* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      $net setDoNotTouch 1
      incr crossings
    }
  }
}
puts "feedthroughs: $crossings crossing wires held"

# SRAM CLOCK BRANCHES
# Each SRAM clock pin joins a net of the tree whose clock reaches it about 0.5 ns before the registers' mean.
# The early clock covers part of the SRAM input hold and gives the read path the same time. The line SRAMs'
# read path into the drain's output register passes a select, and their inputs keep about 1 ns in hand, so
# they lead by 0.65 ns.
global sram_clocks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index_lead 0.5
set line_lead 0.65
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The detached SRAM clock pins have no arrival yet, so they stay out of the mean.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![get_property [get_property $pin instance] is_macro] && [string is double -strict $arrival]
      && abs($arrival) < 1e3} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Nets of the tree, found from the clock port down through its buffers and inverters. Only nets that carry the
# clock in its own polarity take an SRAM.
set branches {}
set nets [list [[$block findBTerm clk] getNet] 0]
while {[llength $nets]} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      set output [$inst findITerm X]
      set polarity $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set output [$inst findITerm Y]
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    if {!$polarity} {
      lappend branches [list [$output getNet] [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]]
    }
    lappend nets [$output getNet] $polarity
  }
}
if {![llength $branches]} {
  error "sram clocks: the tree has no buffers"
}

# Candidates go by their guessed arrival at the SRAM, with the wire to the nearest pin of the net at about
# 0.2 ns a millimetre. Each is tried in that order and kept once the SRAM's clock leads by 0.35 to 0.65 ns.
foreach entry $sram_clocks {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set sram_lead [expr {[string match *256x48* [[$inst getMaster] getName]] ? $line_lead : $index_lead}]
  set target [expr {$register_mean - $sram_lead}]
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked {}
  foreach branch $branches {
    lassign $branch net arrival
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    }
    lappend ranked [list [expr {abs($arrival + 2e-4 * $distance - $target)}] $net $arrival]
  }
  set placed 0
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $candidate cost net arrival
    $pin connect $net
    estimate_parasitics -placement
    set lead [expr {$register_mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    if {$lead >= $sram_lead - 0.15 && $lead <= $sram_lead + 0.15} {
      set placed 1
      break
    }
    $pin disconnect
  }
  if {!$placed} {
    lassign [lindex [lsort -real -index 0 $ranked] 0] cost net arrival
    $pin connect $net
  }
  puts "sram clocks: $name on [$net getName], buffer output at [format %.3f $arrival] ns"
}

estimate_parasitics -placement
foreach entry $sram_clocks {
  set pin [get_pins [lindex $entry 0]/A_CLK]
  puts "sram clocks: [lindex $entry 0] clock at [format %.3f [get_property $pin arrival_max_rise]] ns,\
    registers at [format %.3f $register_mean] ns on average"
}

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
