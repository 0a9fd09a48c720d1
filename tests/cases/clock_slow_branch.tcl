# Bad input of the clock and utilization check, sourced through CLOCK_EDIT once the port registers are
# found. The cell that drives the clock pin of the first capturing port register is given 1.5 ns in place
# of its calculated delay, so that register is clocked late and the skew limit must fail.
# Run as: make -f tools/checks.mk check-clocks CLOCK_EDIT=tests/cases/clock_slow_branch.tcl
set register [lindex [lindex $groups 2] 0]
set clock [clock_pin $register]
set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
set cell [get_cells -of_objects $driver]
foreach input [get_pins -of_objects $cell -filter "direction == input"] {
  if {[llength [get_property $input clocks]]} {
    foreach corner {slow fast} {
      set_assigned_delay -cell -corner $corner -from $input -to $driver 1.5
    }
    puts "clock arc [get_full_name $input] to [get_full_name $driver] set to 1.5 ns"
  }
}
