# METAL-ONLY ECO ON A ROUTED DATABASE
# The edits of ECO_EDITS rewire spare cells into real nets. No cell is added, removed, moved or resized, and the
# fill stays, so only the wires of the touched nets change. They are routed again incrementally.
read_db $::env(ECO_START)
source $::env(LAYERS_TCL)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set touched [dict create]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The kit's fanout limit of 8 holds for every net that an edit gives a new load.
proc room_for_one {net} {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
  if {$loads >= 8} {
    error "eco: [$net getName] already drives $loads pins, the fanout limit"
  }
}

# Port that drives a net through buffers and inverters only
proc free_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc touch {net} {
  dict set ::touched [$net getName] $net
  $net setDoNotTouch 0
}

proc tie_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# EDIT COMMANDS
# A spare's input leaves its tie net for a real net. The tie cell stays, with its other pins or none.
proc eco_untie {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [tie_master $old] eq ""} {
    error "eco: $inst_name/$pin is not on a tie net"
  }
  set net [find_net $net_name]
  room_for_one $net
  $inst setDoNotTouch 0
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
  note "untie $inst_name/$pin from [$old getName] to $net_name"
}

# A spare's input moves to the tie net of the other level in the same module.
proc eco_tie {inst_name pin tie_inst_name} {
  set inst [find_inst $inst_name]
  set tie [find_inst $tie_inst_name]
  set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[llength [$net getITerms]] > 8} {
    error "eco: [$net getName] already ties 8 pins"
  }
  $inst setDoNotTouch 0
  touch $net
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  note "tie $inst_name/$pin to [$net getName]"
}

# A spare's open output gets a net of its own.
proc eco_drive {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin already drives [[$iterm getNet] getName]"
  }
  if {[$::block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists"
  }
  set net [odb::dbNet_create $::block $net_name]
  $inst setDoNotTouch 0
  $iterm connect $net
  touch $net
  note "drive $net_name from $inst_name/$pin"
}

# A load pin moves from its net to another, such as the output net of a spare.
proc eco_move {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [find_net $net_name]
  room_for_one $net
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
  note "move $inst_name/$pin from [$old getName] to $net_name"
}

# CELLS BEFORE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $::env(ECO_EDITS)

# CELLS AFTER
# Any change to a cell would change the base layers.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    note "cell changed: $name"
    incr changed
  }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "eco: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $cells_before]}] added"
}

# ROUTING
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer Metal2 -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1
note "antenna violations after routing: [check_antennas]"
close $report
write_db $::env(ECO_OUT)
