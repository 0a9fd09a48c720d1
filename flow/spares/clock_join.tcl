# SPARE CLOCK BRANCHES
# A leaf that clocks spare flip-flops alone may hang on the tree like any leaf, but a branch above it that serves
# such leaves alone is a tree of their own. Its flip-flops move to the nearest leaf of the free-running clk tree
# that clocks working registers and has room under the fanout limit, and the buffers left without a load are
# removed.
set block [ord::get_db_block]
set fanout_limit 8

proc spare_sink {iterm} {
  return [string match spare* [[$iterm getInst] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets of the free-running tree in the clock's own polarity, from the clk port down through buffers and inverters
set free_running {}
set nets [list [[$block findBTerm clk] getNet] 0]
while {[llength $nets]} {
  set nets [lassign $nets net inverted]
  if {!$inverted} {
    lappend free_running $net
  }
  foreach iterm [net_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set polarity $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet] $polarity
      }
    }
  }
}

# Leaves of the tree, with their sinks
set spare_leaves {}
set working_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set loads [net_loads $net]
  set spares 0
  foreach iterm $loads {
    incr spares [spare_sink $iterm]
  }
  if {[llength $loads] > 0 && $spares == [llength $loads]} {
    lappend spare_leaves $net
  } elseif {[llength $loads] < $fanout_limit && [lsearch $free_running $net] >= 0} {
    lappend working_leaves $net
  }
}

# Branches that serve spare leaves alone
set moved 0
set removed 0
foreach leaf $spare_leaves {
  set output [net_driver $leaf]
  if {$output eq ""} {
    continue
  }
  set input [[$output getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set parent [$input getNet]
  if {[llength [$parent getBTerms]] > 0} {
    continue
  }
  set others 0
  foreach iterm [net_loads $parent] {
    set sibling ""
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set sibling [$pin getNet]
      }
    }
    if {$sibling eq "" || [lsearch $spare_leaves $sibling] < 0} {
      incr others
    }
  }
  if {$others > 0} {
    continue
  }

  foreach iterm [net_loads $leaf] {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set best ""
    set best_distance 1e18
    foreach candidate $working_leaves {
      if {[llength [net_loads $candidate]] >= $fanout_limit} {
        continue
      }
      set candidate_output [net_driver $candidate]
      if {$candidate_output eq ""} {
        continue
      }
      lassign [$candidate_output getAvgXY] found x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spare clocks: no leaf with room for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }

  # Buffers left without a load, up the branch
  set net $leaf
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set output [net_driver $net]
    if {$output eq ""} {
      break
    }
    set driver [$output getInst]
    set input [$driver findITerm A]
    set up [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
}
puts "spare clocks: $moved flip-flops moved to working leaves, $removed buffers removed"
