# DIODES AT THE INPUT PINS
# The bank's abstract carries no antenna figures, so the top's wires to the bank's inputs could charge the gates
# inside without its checker seeing them. Each input port net therefore gets a diode placed at its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "pin_diode_$diodes"]
  $diode setLocation [expr {min([$box xMin], [[$block getDieArea] xMax] - [$diode_master getWidth])}] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna guard: $diodes diodes at the input pins"
