# PIN VIAS
# Each port has the same box on Metal3 and Metal4, and the router wires only one of them. A short wire from the
# point where the net's wire meets the box leads to a Via3 in the middle of the box, which joins the other
# layer. The via stays clear of the box's edges, and the pin is one piece of metal on the net's own wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia Via3_XX]
set ::pin_via_box [$via getBBox]

# A via at the point fits if its shapes stay clear of the box's edges.
proc via_fits {box x y} {
  set via_box $::pin_via_box
  expr {$x + [$via_box xMin] > [$box xMin] && $x + [$via_box xMax] < [$box xMax]
        && $y + [$via_box yMin] > [$box yMin] && $y + [$via_box yMax] < [$box yMax]}
}

set joined 0
set missed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set wire [[$bterm getNet] getWire]
  if {$wire eq "NULL"} {
    lappend missed [$bterm getName]
    continue
  }

  # Layers that the wire has in the box, and a point of it there on Metal3 or Metal4.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set touched {}
  set junction ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [[$decoder getLayer] getName]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    lappend touched $layer
    if {$layer in {Metal3 Metal4}} {
      set junction [$decoder getJunctionId]
      set junction_x $x
      set junction_y $y
    }
  }
  if {"Metal3" in $touched && "Metal4" in $touched} {
    continue
  }
  if {$junction eq ""} {
    lappend missed [$bterm getName]
    continue
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $encoder newPath $junction ROUTED
  if {[via_fits $box $junction_x $junction_y]} {
    # A wire that already runs through the box takes the via where it enters, since a stub laid back over
    # that wire to the centre overlaps it.
    $encoder addTechVia $via
    $encoder end
    incr joined
    continue
  }
  if {$junction_y != $centre_y} {
    $encoder addPoint $junction_x $centre_y
  }
  if {$junction_x != $centre_x} {
    $encoder addPoint $centre_x $centre_y
  }
  $encoder addTechVia $via
  $encoder end
  incr joined
}
puts "pin vias: $joined pins joined on Metal3 and Metal4"
if {[llength $missed]} {
  error "pin vias: no wire ends in the pins of [join [lrange $missed 0 9] {, }] ([llength $missed] ports)"
}
