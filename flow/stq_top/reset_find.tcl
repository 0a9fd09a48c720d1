# Reset muxes of the top: kit muxes whose select comes from test_mode, each with the flip-flop that it passes
# outside test_mode. A synchronizer's flip-flop is cleared from a port, a pipelined stage's from another reset
# mux. The result is a list of {kind flop mux}, with kind synchronizer or stage.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that reaches a net through buffers and inverters, if any
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# First driver of a net that is neither a buffer nor an inverter, if any
proc logic_driver {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc reset_muxes {block} {
  set found {}
  foreach mux [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      continue
    }
    set select [[$mux findITerm S] getNet]
    if {$select eq "NULL" || [source_port $select] ne "test_mode"} {
      continue
    }
    set flop ""
    foreach pin {A0 A1} {
      set input [[$mux findITerm $pin] getNet]
      if {$input eq "NULL"} {
        continue
      }
      set driver [logic_driver $input]
      if {$driver ne "" && [[$driver getInst] findITerm RESET_B] ne "NULL"} {
        set flop [$driver getInst]
      }
    }
    if {$flop eq ""} {
      continue
    }
    set flop_reset [[$flop findITerm RESET_B] getNet]
    if {$flop_reset eq "NULL"} {
      continue
    }
    lappend found [list [expr {[source_port $flop_reset] eq "" ? "stage" : "synchronizer"}] $flop $mux]
  }
  return $found
}
