# PLACEMENT REGIONS
# The register regions only guide placement. The tree's buffers and later repairs legalize without them, since
# a buffer that joins a region could otherwise be left outside it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM CLOCK PINS
# The SRAM clock pins leave their net while the tree is built, so that the tree balances the registers alone.
# The hook after the tree hangs them on branches that arrive earlier.
global sram_clocks
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "sram clocks: [$inst getName] has no clock net"
  }
  lappend sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "sram clocks: [llength $sram_clocks] clock pins detached"

# The tree builder joins the spare flip-flops' clock pins.
set ::spare_flops_held 0
source [file join [file dirname [info script]] .. spares flops.tcl]
