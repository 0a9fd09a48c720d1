# PORT PINS
# Own ports and the east ends of the feedthroughs sit on the east (port) edge, the far ends of the feedthroughs
# on the west edge at the height of the own pin that they face across the channel. Every pin has the same box
# on Metal3 and Metal4, so that it is reached in its preferred direction in R0 and in R270.

# The flow sources hooks inside a procedure, so the values that the procedures below read are global.
global block dbu die pin_layers pin_pitch pin_height pin_depth
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_layers [list [$tech findLayer Metal3] [$tech findLayer Metal4]]

# The box is 0.62 um high and centred on a Metal3 track (0.42 um pitch), so that it also covers a Metal4 track
# (0.48 um pitch) in R270. The pitch of two Metal3 tracks, 0.84 um, leaves 0.22 um between boxes.
set track_pitch 0.42
set pin_pitch [expr {2 * $track_pitch}]
set pin_height 0.62
set pin_depth 1.00

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_edge_pin {name side y} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  if {$side eq "east"} {
    set x1 [expr {[$::die xMax] - [um $::pin_depth]}]
    set x2 [$::die xMax]
  } else {
    set x1 [$::die xMin]
    set x2 [expr {[$::die xMin] + [um $::pin_depth]}]
  }
  set y1 [expr {[um $y] - [um [expr {$::pin_height / 2}]]}]
  set y2 [expr {$y1 + [um $::pin_height]}]
  foreach layer $::pin_layers {
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
}

# Bits of the ports that match a pattern, in the order of the bus that packs them: ports in the given order,
# each from its top bit down.
proc bus_bits {bases} {
  set bits {}
  foreach base $bases {
    set found {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend found [list 0 $name]
      } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
        lappend found [list $bit $name]
      }
    }
    if {![llength $found]} {
      error "pins: no port $base"
    }
    foreach entry [lsort -integer -decreasing -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# BUS LAYOUT
# The request and response buses are packed in the port order of the bank, first port in the top bit.
set request_ports {req_valid req_store req_id req_set req_tag req_word req_data req_strb req_intv
                   cmd_valid cmd_op cmd_intv cmd_oldest cmd_store_pressure cmd_drn_ready}
set response_ports {rsp_valid rsp_data rsp_hit vis_valid vis_id vis_parked drn_valid drn_intv drn_set drn_tag
                    drn_data drn_mask done_valid done_op done_intv crd_return init_done}
set control_ports {clk rst_n test_mode scan_en scan_in scan_out}

set request_bits [bus_bits $request_ports]
set response_bits [bus_bits $response_ports]
set control_bits [bus_bits $control_ports]
set request_width [llength $request_bits]
set response_width [llength $response_bits]

# Every port must have a place.
set total [expr {3 * $request_width + 3 * $response_width + [llength $control_bits]}]
if {$total != [llength [$block getBTerms]] || [llength [bus_bits ft_req_i]] != $request_width
    || [llength [bus_bits ft_rsp_i]] != $response_width} {
  error "pins: the buses do not cover the ports ($total of [llength [$block getBTerms]])"
}

# EAST EDGE
# From the south: responses, then clock, reset and test, then requests. Each own pin has its feedthrough partner
# one pitch above it. The pins stack down from the highest track below the north edge, beside the band and the
# open ends of the index row. The 20 um margins beside the line row cannot carry the wires of more than its top
# few pins.
set count [expr {$total - $request_width - $response_width}]
set span [expr {($count - 1) * $pin_pitch}]
set top_track [expr {floor(([$die yMax] / double($dbu) - $pin_height / 2 - $track_pitch) / $track_pitch)}]
set y [expr {$top_track * $track_pitch - $span}]

set bit [expr {$response_width - 1}]
foreach name $response_bits {
  place_edge_pin $name east $y
  place_edge_pin "ft_rsp_i\[$bit\]" west $y
  set y [expr {$y + $pin_pitch}]
  place_edge_pin "ft_rsp_o\[$bit\]" east $y
  set y [expr {$y + $pin_pitch}]
  incr bit -1
}

foreach name $control_bits {
  place_edge_pin $name east $y
  set y [expr {$y + $pin_pitch}]
}

set bit [expr {$request_width - 1}]
foreach name $request_bits {
  place_edge_pin $name east $y
  place_edge_pin "ft_req_o\[$bit\]" west $y
  set y [expr {$y + $pin_pitch}]
  place_edge_pin "ft_req_i\[$bit\]" east $y
  set y [expr {$y + $pin_pitch}]
  incr bit -1
}
