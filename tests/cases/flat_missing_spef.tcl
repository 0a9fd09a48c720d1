# Bad input of the flat timing check, sourced through FLAT_EDIT before the files are read. The bank's
# fast-corner extraction is named as a file that does not exist, so the run must fail before timing.
# Run as: make -f tools/checks.mk check-flat FLAT_EDIT=tests/cases/flat_missing_spef.tcl
set entries {}
foreach entry [dict get $parasitics fast] {
  lassign $entry instance spef
  if {$instance ne "" || $level eq "bank"} {
    set spef [file join [file dirname $spef] missing.spef]
  }
  lappend entries [list $instance $spef]
}
dict set parasitics fast $entries
