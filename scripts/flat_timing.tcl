source [file join [file dirname [info script]] flat_design.tcl]

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Worst slack of the paths that the options select, or "none" where there is no such path.
proc worst {args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if {$slack eq "" || [$path slack] < $slack} {
      set slack [$path slack]
    }
  }
  return [expr {$slack eq "" ? "none" : [ns $slack]}]
}

# Sum of the negative slacks over the failing endpoints, and their number.
proc negative {args} {
  set total 0.0
  set count 0
  foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
    incr count
  }
  return [list [ns $total] $count]
}

set failures 0

# A release may hold a mode to slack goals above zero: FLAT_GOAL_<mode> gives setup and hold in ns.
set goal_setup 0.0
set goal_hold 0.0
if {[info exists ::env(FLAT_GOAL_$mode)]} {
  lassign $::env(FLAT_GOAL_$mode) goal_setup goal_hold
  puts "mode $mode goals: setup $goal_setup ns, hold $goal_hold ns"
}

# WHOLE LEVEL
# Setup at the slow corner, hold at both.
foreach {check corner delay} {setup slow max hold slow min hold fast min} {
  set wns [worst -path_delay $delay -corner $corner]
  lassign [negative -path_delay $delay -corner $corner] tns failing
  puts "mode $mode corner $corner $check: wns $wns ns, tns $tns ns, $failing failing endpoints"
  set goal [expr {$check eq "setup" ? $goal_setup : $goal_hold}]
  if {$wns eq "none"} {
    puts "FAIL mode $mode corner $corner $check: no path is timed"
    incr failures
  } elseif {$wns < 0.0} {
    incr failures
  } elseif {$wns < $goal} {
    puts "FAIL mode $mode corner $corner $check: wns $wns ns under the goal of $goal ns"
    incr failures
  }
}
# The three worst paths of each check, met or not.
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3 -sort_by_slack] {
  puts "  setup [ns [$path slack]] ns: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 3 -sort_by_slack] {
    puts "  hold $corner [ns [$path slack]] ns: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# BUSES
# Each bus of the bus plan from the registers at one end to those at the other. Shift mode holds every data
# pin off by case analysis, so the buses carry paths only in functional mode.
if {$level eq "top" && $mode eq "func"} {
  set top_registers {}
  set axi_registers {}
  array set bank_registers {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
      lappend bank_registers($bank) $register
    } else {
      lappend top_registers $register
      if {[string match u_axi_wr.* $name]} {
        lappend axi_registers $register
      }
    }
  }
  set response_registers [lmap register $top_registers {
    expr {[string match u_axi_wr.* [get_full_name $register]] ? [continue] : $register}
  }]
  set place {u_bank0 far u_bank1 near u_bank2 near u_bank3 far}
  set buses {}
  foreach bank $banks {
    lappend buses "request to $bank ([dict get $place $bank])" $top_registers $bank_registers($bank)
    lappend buses "response from $bank ([dict get $place $bank])" $bank_registers($bank) $response_registers
    lappend buses "drain from $bank ([dict get $place $bank])" $bank_registers($bank) $axi_registers
  }
  lappend buses "AXI4 write" $axi_registers [get_ports m_axi_*]
  foreach {bus from to} $buses {
    set setup [worst -from $from -to $to -path_delay max -corner slow]
    set hold_slow [worst -from $from -to $to -path_delay min -corner slow]
    set hold_fast [worst -from $from -to $to -path_delay min -corner fast]
    puts "bus $bus: setup $setup ns, hold $hold_slow ns slow, $hold_fast ns fast"
    if {"none" in [list $setup $hold_slow $hold_fast]} {
      puts "FAIL bus $bus has no timed path"
      incr failures
    }
  }
}

if {$failures} {
  puts "flat timing: FAIL (mode $mode, $failures)"
  exit 1
}
puts "flat timing: PASS (mode $mode)"
