# Bad input of the flat timing check, sourced through FLAT_EDIT before the files are read. The
# extraction of u_bank3 is left out at both corners, so its nets carry no parasitics and the run must
# fail on the annotation before timing.
# Run as: make -f tools/checks.mk check-flat FLAT_EDIT=tests/cases/flat_bank_unread.tcl
foreach corner {slow fast} {
  dict set parasitics $corner [lmap entry [dict get $parasitics $corner] {
    expr {[lindex $entry 0] eq "u_bank3" ? [continue] : $entry}
  }]
}
