source [file join [file dirname [info script]] .. flow stq_top outline.tcl]

proc mm {dbu} {
  return [format %.1f [expr {$dbu / 1e6}]]
}

# Routed length of the nets' wires by layer, longest first.
proc layers {nets} {
  set lengths [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set box [$shape getBox]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
      }
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $lengths]
  return [join [lmap {layer length} $ranked {expr {"$layer [mm $length]"}}] ", "]
}

proc pin_nets {inst patterns} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return [lsort -unique $nets]
}

# Buffers, inverters and hold delay cells between a bank pin and the register behind it in the top: back from
# an input's net to its first other driver, or forward from an output's net through every branch.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc signal_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc repeaters_back {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $count
    }
    incr count
    set net [signal_net $driver 1]
  }
  return $count
}

proc repeaters_forward {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      incr count [expr {1 + [repeaters_forward [signal_net $inst 0]]}]
    }
  }
  return $count
}

set failures 0
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

# FEEDTHROUGHS INSIDE THE BANK
# The bank's own wiring from each feedthrough pin through its two repeaters to the pin on the other edge
if {$::env(FIGURES_LEVEL) eq "bank"} {
  foreach {bus pattern} {request ft_req_i* response ft_rsp_i*} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set net [$bterm getNet]
      while {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
        set next NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            set next [signal_net [$iterm getInst] 0]
          }
        }
        set net $next
      }
    }
    puts "feedthrough $bus inside the bank: [llength $nets] nets, [layers $nets]"
    if {![llength $nets]} {
      puts "FAIL no $bus feedthrough in the bank"
      incr failures
    }
  }
  puts "integration figures: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
  exit [expr {$failures > 0}]
}

# BUSES IN THE TOP
set requests {req_* cmd_*}
set responses {rsp_* vis_* drn_* done_* crd_return init_done}
foreach {far near} {u_bank0 u_bank1 u_bank3 u_bank2} {
  set far_inst [$block findInst $far]
  set near_inst [$block findInst $near]
  if {$far_inst eq "NULL" || $near_inst eq "NULL"} {
    puts "FAIL no instance $far or $near in [$block getName]"
    exit 1
  }
  foreach {bus own through outward} [list request $requests ft_req 0 response $responses ft_rsp 1] {
    set nets [pin_nets $near_inst $own]
    set count 0
    foreach net $nets {
      incr count [expr {$outward ? [repeaters_forward $net] : [repeaters_back $net]}]
    }
    puts "bus $bus $near (near): [llength $nets] nets, top [layers $nets], $count repeaters in the top"

    set nets [pin_nets $near_inst [list ${through}_i* ${through}_o*]]
    set channel [pin_nets $far_inst $own]
    set count 0
    foreach net [pin_nets $near_inst [list ${through}_[expr {$outward ? "o" : "i"}]*]] {
      incr count [expr {$outward ? [repeaters_forward $net] : [repeaters_back $net]}]
    }
    puts "bus $bus $far (far): [llength $channel] pins, top [layers $nets], in the channel [layers $channel],\
      $count repeaters in the top"
    if {![llength $nets] || ![llength $channel]} {
      puts "FAIL bus $bus $far has no nets"
      incr failures
    }
  }
}

# TOPMETAL2 NEAR THE EDGES OF THE L
# Nearest strap inside each edge, its width, and how far it runs along that edge.
set edges [list \
  "south edge" y 0.0 1 0.0 $die_east \
  "north end of the east arm" y $die_north -1 $inner_x $die_east \
  "south side of the notch" y $inner_y -1 0.0 $inner_x \
  "east side of the notch" x $inner_x 1 $inner_y $die_north]
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
}
foreach {edge axis position side from to} $edges {
  set best ""
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$axis eq "x"} {
      lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
    }
    set overlap [expr {min($x1, $to) - max($x0, $from)}]
    set gap [expr {$side > 0 ? $y0 - $position : $position - $y1}]
    if {$overlap > 0 && $gap >= 0 && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap [expr {$y1 - $y0}] $overlap]
    }
  }
  if {$best eq ""} {
    puts "FAIL no TopMetal2 strap along the $edge"
    incr failures
    continue
  }
  puts [format "topmetal2 %s: nearest strap %.2f um inside, %.2f um across, along the edge for %.2f um" $edge {*}$best]
}

# SUPPLY BEYOND THE OUTLINE
set die [$block getDieArea]
set beyond [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "vias" : [[$box getTechLayer] getName]}]
      set out [expr {max([$die yMin] - [$box yMin], [$box yMax] - [$die yMax], [$die xMin] - [$box xMin], [$box xMax] - [$die xMax])}]
      if {$out > 0 && (![dict exists $beyond $layer] || $out > [dict get $beyond $layer])} {
        dict set beyond $layer $out
      }
    }
  }
}
dict for {layer out} $beyond {
  puts [format "supply beyond the outline: %s up to %.2f um" $layer [ord::dbu_to_microns $out]]
}

if {$failures} {
  puts "integration figures: FAIL ($failures)"
  exit 1
}
puts "integration figures: PASS"
