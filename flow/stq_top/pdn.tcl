source [file join [file dirname [info script]] bank_supply.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS ON THE BANKS' SUPPLY PINS
# TopMetal1 runs north-south with the width, pitch and offset of the supply pins of the R0
# banks, so that it continues them to the south edge, and TopMetal2 runs east-west likewise
# on the pins of the R270 banks. The banks of an arm are placed a whole number of pitches
# apart, so the same straps meet the pins of both.
proc strap_settings {orient} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "stq_bank" && [$inst getOrient] eq $orient} {
      lappend insts $inst
    }
  }
  set pins [supply_pins [[lindex $insts 0] getMaster] $orient]
  lassign [lindex $pins 0] first net width
  set pitch [supply_pitch $pins]
  set offsets {}
  foreach inst $insts {
    set box [$inst getBBox]
    set origin [ord::dbu_to_microns [expr {$orient eq "R0" ? [$box xMin] : [$box yMin]}]]
    lappend offsets [expr {round(fmod($origin + $first, $pitch) * 1000) / 1000.0}]
  }
  if {[llength [lsort -unique $offsets]] != 1} {
    error "supply pins of the $orient banks lie off one strap grid: offsets $offsets"
  }
  return [list -width $width -pitch $pitch -offset [lindex $offsets 0] \
    -spacing [expr {[lindex $pins 1 0] - $first - $width}] -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
}

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 {*}[strap_settings R0]
add_pdn_stripe -grid top -layer TopMetal2 {*}[strap_settings R270]
# The rails meet the TopMetal1 straps through two cuts a layer. Stacks as wide as the strap
# took the signal tracks under and across every strap column of the corner region, and the
# global route overflowed only there.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# BANKS
define_pdn_grid -name banks -macro -cells stq_bank -grid_over_boundary
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}
