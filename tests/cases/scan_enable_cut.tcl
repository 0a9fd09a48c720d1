# Bad input of the scan shift check, sourced through SCAN_EDIT before the trace. The scan enable of
# one flip-flop is tied low, so its chain still traces but loads functional data in shift, and the
# simulation must fail on that chain.
# Run as: make -f tools/checks.mk check-scan-bank SCAN_EDIT=tests/cases/scan_enable_cut.tcl
set flops [lsort [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? [$inst getName] : [continue]}}]]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set tie ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set tie [[$inst findITerm L_LO] getNet]
    break
  }
}
set pin [$victim findITerm SCE]
$pin disconnect
$pin connect $tie
puts "scan enable of [$victim getName] tied low"
