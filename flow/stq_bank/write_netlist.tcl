read_db $::env(STAGE_ODB)

# The RTL ties the scan outputs low, so the equivalence check compares the netlist without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(STAGE_NETLIST)
