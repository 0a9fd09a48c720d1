# TIMED DESIGN
# One corner a session, since a view written with several corners loaded takes the slow clock-to-output. The
# parasitics come before the constraints, because the port budgets are set against the mean clock arrival.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# CONSTRAINTS OF THE MODE
# Written back by the timer, so that the mode's case analysis and the reference pins of the port budgets are
# resolved and the file needs neither the mode variable nor the procedure of the sign-off installation.
if {[info exists ::env(VIEW_MODE_SDC)]} {
  write_sdc -no_timestamp $::env(VIEW_MODE_SDC)
}

# TIMING VIEW
# The chip adds its own clock latency at the clock ports.
if {[info exists ::env(VIEW_LIB)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
}

# ABSTRACT
# The writer blocks every layer in use over the bounding box. The core pair sits in the notch, so each of those
# obstructions is cut back to the L: a south strip up to the inner corner, and the east arm above it.
if {[info exists ::env(VIEW_LEF)]} {
  source [file join [file dirname [info script]] outline.tcl]
  set whole $::env(VIEW_LEF).whole
  write_abstract_lef -bloat_occupied_layers $whole
  set source [open $whole]
  set target [open $::env(VIEW_LEF) w]
  set in_obstructions 0
  set cut 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x0 > 0 || $y1 < $die_north} {
        error "obstruction $x0 $y0 $x1 $y1 does not cover the notch"
      }
      puts $target "${indent}RECT  $x0 $y0 $x1 $inner_y ;"
      puts $target "${indent}RECT  $inner_x $inner_y $x1 $y1 ;"
      incr cut
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $whole
  if {!$cut} {
    error "the abstract has no obstruction to cut back"
  }
  puts "abstract: $cut obstructions cut back to the L"
}
