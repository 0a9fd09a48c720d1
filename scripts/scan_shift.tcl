foreach variable {TECH_LEF CELL_LEF MACRO_LEFS SCAN_NETLISTS SCAN_TOP SCAN_CHAINS SCAN_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setting $variable is missing"
    exit 1
  }
}

# NETLIST
# The levels are linked flat, so a chain of the top runs straight through the bank instances.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file exists $netlist]} {
    puts "FAIL netlist $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]

# An edit script, when one is named, breaks the netlist before it is traced (tests/cases).
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
  write_verilog $::env(SCAN_DIR)/edited.v
}

# TRACE
# From a net, the next scan input or scan output is sought through buffers, delay cells and
# inverters only. Exactly one must be found, and the inverters passed on the way are counted.
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Clock port behind a flip-flop's clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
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
      return "none"
    }
    set net "NULL"
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return "none"
}

# A chain that passes from one clock to another with no lockup latch can lose a bit in shift, where both
# clocks pulse together and their trees differ in delay. SCAN_CLOCK_MIX=fail fails on such a hop, and
# otherwise it is reported.
set mix_fails [expr {[info exists ::env(SCAN_CLOCK_MIX)] && $::env(SCAN_CLOCK_MIX) eq "fail"}]

set failures 0
set chain_count $::env(SCAN_CHAINS)
set lengths {}
set inversions {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL chain $chain: scan_in\[$chain\] is missing or unconnected"
    incr failures
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set net [$port getNet]
  set length 0
  set inverted 0
  set last "scan_in\[$chain\]"
  set last_clock ""
  while {1} {
    set found [next_stage $net]
    if {[llength $found] == 0} {
      puts "FAIL chain $chain: breaks after $last ($length flip-flops), where no scan input or scan output follows"
      incr failures
      break
    }
    if {[llength $found] > 1} {
      set names [lmap item $found {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
      puts "FAIL chain $chain: forks after $last ($length flip-flops) into [join $names {, }]"
      incr failures
      break
    }
    lassign [lindex $found 0] kind item step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain: leaves at $item"
        incr failures
      }
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      puts "FAIL chain $chain: [$item getName] is reached twice"
      incr failures
      break
    }
    dict set on_chain [$item getName] $chain
    incr length
    set clock [clock_root $item]
    if {$last_clock ne "" && $clock ne $last_clock} {
      if {$mix_fails} {
        puts "FAIL chain $chain: passes from $last_clock to $clock at $last -> [$item getName]"
        incr failures
      } else {
        puts "note: chain $chain passes from $last_clock to $clock at $last -> [$item getName]"
      }
    }
    set last_clock $clock
    set last [$item getName]
    set q [$item findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      puts "FAIL chain $chain: $last has no output net"
      incr failures
      break
    }
    set net [$q getNet]
  }
  puts "chain $chain: $length flip-flops, [expr {$inverted ? "inverted" : "not inverted"}]"
  lappend lengths $length
  lappend inversions $inverted
}

# COVERAGE
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
puts "scan flip-flops: $scan_flops, on chains: [dict size $on_chain]"
if {[llength $off_chain]} {
  puts "FAIL [llength $off_chain] scan flip-flops are on no chain, among them [join [lrange $off_chain 0 4] {, }]"
  incr failures
}

# TESTBENCH PARAMETERS
set handle [open $::env(SCAN_DIR)/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $handle

if {$failures} {
  puts "scan trace: FAIL ($failures)"
  exit 1
}
puts "scan trace: PASS"
