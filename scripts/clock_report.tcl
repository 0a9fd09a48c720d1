source [file join [file dirname [info script]] flat_design.tcl]

# LIMIT
# The port budgets assume that the registers at the two ends of a bus see one clock edge, and the top balances
# each bank's clock pin against its own port registers for that. We allow them 0.5 ns apart at any corner,
# about 7% of the period, which the flat slack of the buses must then absorb.
set skew_limit 0.5

# Clock arrival at a register's clock pin, early and late, in ns at one corner.
set arrivals [dict create]
proc arrival {pin corner} {
  global arrivals
  set key "$corner [get_full_name $pin]"
  if {![dict exists $arrivals $key]} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "FAIL clock arrival at [get_full_name $pin] not understood: [string trim $text]"
      exit 1
    }
    dict set arrivals $key [list $early $late]
  }
  return [dict get $arrivals $key]
}

# Registers at both ends of the functional paths from one set to another, at the slow corner. Scan inputs
# and macros are left out, since neither holds a port's data in one stage.
proc ends {from to} {
  set starts [dict create]
  set finishes [dict create]
  foreach path [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1000000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set finish [get_property $path endpoint]
    if {[regexp {/(SCD|SCE)$} [get_full_name $finish]]} {
      continue
    }
    foreach {ends pin} [list starts $start finishes $finish] {
      if {![get_property $pin is_port] && ![get_property [get_cells -of_objects $pin] is_memory] &&
          ![get_property [get_cells -of_objects $pin] is_macro]} {
        dict set $ends [get_full_name $pin] 1
      }
    }
  }
  return [list [dict keys $starts] [dict keys $finishes]]
}

proc clock_pin {data_pin} {
  set cell [get_cells -of_objects [get_pins $data_pin]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  puts "FAIL [get_full_name $cell] has no clock pin"
  exit 1
}

# PORT REGISTERS
# At the top each bus runs between the top's registers and one bank's port registers. A bank alone has only
# the registers behind its own ports.
set groups {}
if {$level eq "top"} {
  set top_registers {}
  array set bank_registers {}
  foreach register [all_registers -cells] {
    if {[regexp {^(u_bank[0-3])/} [get_full_name $register] -> bank]} {
      lappend bank_registers($bank) $register
    } else {
      lappend top_registers $register
    }
  }
  foreach bank $banks {
    lassign [ends $top_registers $bank_registers($bank)] launch capture
    lappend groups "request to $bank" $launch $capture
    lassign [ends $bank_registers($bank) $top_registers] launch capture
    lappend groups "response from $bank" $launch $capture
  }
} else {
  set inputs [get_ports -filter "direction == input"]
  set outputs [get_ports -filter "direction == output"]
  set registers [all_registers -cells]
  set inputs [lmap port $inputs {expr {[regexp {^(clk|rst_n|test_mode|scan_)} [get_full_name $port]] ? [continue] : $port}}]
  set outputs [lmap port $outputs {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
  lassign [ends $inputs $registers] launch capture
  lappend groups "inputs" {} $capture
  lassign [ends $registers $outputs] launch capture
  lappend groups "outputs" $launch {}
}

# An edit script, when one is named, changes the timed design before it is measured (tests/cases).
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

set failures 0
foreach {name launch capture} $groups {
  if {![llength $launch] && ![llength $capture]} {
    puts "FAIL $name: no register found"
    incr failures
  }
}

# INSERTION AND SKEW
foreach corner $corners {
  foreach {name launch capture} $groups {
    set line "corner $corner $name:"
    set all {}
    foreach {side pins} [list launching $launch capturing $capture] {
      if {![llength $pins]} {
        continue
      }
      set lates [lmap pin $pins {lindex [arrival [clock_pin $pin] $corner] 1}]
      set lates [lsort -real $lates]
      lappend all {*}$lates
      append line [format " %d %s registers at %.3f to %.3f ns," [llength $lates] $side [lindex $lates 0] [lindex $lates end]]
    }
    set all [lsort -real $all]
    set skew [expr {[lindex $all end] - [lindex $all 0]}]
    puts [format "%s skew %.3f ns" $line $skew]
    if {$skew > $skew_limit} {
      puts [format "FAIL corner %s %s: skew %.3f ns is over %.3f ns" $corner $name $skew $skew_limit]
      incr failures
    }
  }
}

# CLOCK FIGURES
# Arrival midway between early and late, as the port budgets count it. Macros are left out, because the SRAM
# clock pins are fed ahead of the registers on purpose.
proc middle {pin corner} {
  lassign [arrival $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

array set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set part [expr {[regexp {^(u_bank[0-3])/} [get_full_name $pin] -> bank] ? $bank : $level}]
  lappend sinks($part) $pin
}
if {![info exists sinks($level)]} {
  puts "FAIL no clk register of the $level itself"
  exit 1
}

foreach corner $corners {
  set own [lmap pin $sinks($level) {middle $pin $corner}]
  set every $own
  lassign [spread $own] low mean high
  set ports {}
  foreach {name launch capture} $groups {
    lappend ports {*}[lmap pin [concat $launch $capture] {middle [clock_pin $pin] $corner}]
  }
  lassign [spread $ports] port_low port_mean port_high
  set line [format "clock figures: %s %s, %d registers at %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, port registers skew %.3f ns" \
    $level $corner [llength $own] $low $high $mean [expr {$high - $low}] [expr {$port_high - $port_low}]]
  foreach bank [lsort [array names sinks u_bank*]] {
    set inside [lmap pin $sinks($bank) {middle $pin $corner}]
    lappend every {*}$inside
    set roots [get_pins -of_objects [get_nets $bank/clk] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $roots]} {
      puts "FAIL $bank: no cell on its clock net"
      exit 1
    }
    set pin_arrival [lindex [spread [lmap pin $roots {middle $pin $corner}]] 1]
    lassign [spread $inside] bank_low bank_mean bank_high
    puts [format "clock figures: %s %s, clock pin at %.3f ns, registers mean %.3f ns, %.3f ns inside the bank, skew %.3f ns" \
      $bank $corner $pin_arrival $bank_mean [expr {$bank_mean - $pin_arrival}] [expr {$bank_high - $bank_low}]]
  }
  if {[llength $every] > [llength $own]} {
    lassign [spread $every] flat_low flat_mean flat_high
    append line [format ", flat skew %.3f ns" [expr {$flat_high - $flat_low}]]
  }
  puts $line
}

if {$failures} {
  puts "clock report: FAIL ($failures)"
  exit 1
}
puts "clock report: PASS"
