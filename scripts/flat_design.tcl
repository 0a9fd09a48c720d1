# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path]} {
    puts "FAIL file $path is missing"
    exit 1
  }
  return $path
}

set level [setting FLAT_LEVEL]
set mode [setting FLAT_MODE]
set corners {slow fast}
if {[info exists ::env(FLAT_CORNERS)] && $::env(FLAT_CORNERS) ne ""} {
  set corners $::env(FLAT_CORNERS)
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set netlists [list [setting FLAT_BANK_NETLIST]]
set parasitics [dict create]
if {$level eq "top"} {
  lappend netlists [setting FLAT_TOP_NETLIST]
  set design stq_top
  foreach corner $corners {
    set upper [string toupper $corner]
    dict lappend parasitics $corner [list "" [setting FLAT_TOP_SPEF_$upper]]
    foreach bank $banks {
      dict lappend parasitics $corner [list $bank [setting FLAT_BANK_SPEF_$upper]]
    }
  }
} elseif {$level eq "bank"} {
  set design stq_bank
  foreach corner $corners {
    dict lappend parasitics $corner [list "" [setting FLAT_BANK_SPEF_[string toupper $corner]]]
  }
} else {
  puts "FAIL level $level is neither top nor bank"
  exit 1
}

# An edit script, when one is named, changes the inputs before they are read (tests/cases).
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting [string toupper $corner]_LIBS] {
    read_liberty -corner $corner [existing $lib]
  }
}
read_lef [existing [setting TECH_LEF]]
read_lef [existing [setting CELL_LEF]]
foreach lef [setting MACRO_LEFS] {
  read_lef [existing $lef]
}

# NETLISTS
# The bank's LEF is not read, so each bank instance is linked to the bank's own netlist.
foreach netlist $netlists {
  read_verilog [existing $netlist]
}
link_design -hier $design

# PARASITICS
# An extraction older than its level's netlist belongs to an earlier layout.
dict for {corner files} $parasitics {
  foreach entry $files {
    lassign $entry instance spef
    set netlist [lindex $netlists [expr {$level eq "top" && $instance eq "" ? 1 : 0}]]
    if {[file mtime [existing $spef]] < [file mtime $netlist]} {
      puts "FAIL parasitics $spef are older than the netlist $netlist"
      exit 1
    }
    if {$instance eq ""} {
      read_spef -corner $corner $spef
    } else {
      read_spef -corner $corner -path $instance $spef
    }
  }
}

# CONSTRAINTS
# The port budgets are set against the mean clock arrival at the registers, which the constraints' helper
# measures only on a built tree, so the tree is declared built and the parasitics come first.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [existing [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# Only drivers of nets without a load may stay without parasitics (unused SRAM outputs).
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  puts "FAIL parasitic annotation report not understood"
  exit 1
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[string match " *" $line]} {
    set pin [get_pins [string trim $line]]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend unannotated [string trim $line]
    }
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count
puts "parasitics: $unannotated_count unannotated drivers, [llength $unannotated] of them with loads,\
  [expr {[info exists partial_count] ? $partial_count : "?"}] partially annotated"
if {[llength $unannotated] || ![info exists partial_count] || $partial_count > 0} {
  foreach pin [lrange $unannotated 0 9] {
    puts "FAIL no parasitics on the net of $pin"
  }
  puts "FAIL parasitics do not cover the design"
  exit 1
}
