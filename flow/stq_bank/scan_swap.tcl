# SCAN FLOP SWAP
# Each flip-flop becomes the mux-D scan flip-flop of the same drive, with its scan enable on scan_en. The scan
# data inputs stay open until the chains are stitched by location after global placement. The swap runs before
# the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm SCE] eq "NULL"} {
    incr plain
    puts "scan swap: no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan swap: $swapped flip-flops swapped, $plain left without scan"
