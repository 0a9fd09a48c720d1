# Bad input of the clock and utilization check, sourced through UTIL_EDIT after the DEF is read. The bank's
# five SRAMs are removed, as in a layout that lost its macros, so the bank's utilization falls far below
# 52% and the check must fail.
# Run as: make -f tools/checks.mk check-clocks UTIL_EDIT=tests/cases/util_no_srams.tcl
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
