# RELEASE 1.2 ECO ON THE ROUTED 1.1 TOP
# The cones that the patched RTL changes are copied from its netlist into the routed top, the gates that
# they leave without loads are swept, and only the new cells are placed. New flip-flops join a scan chain and a
# clock leaf next to them. The routes of the touched nets are then redone incrementally.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)
source $::env(LAYERS_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
set fanout_limit 8
set twins 0

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  return [$bterm getNet]
}

# The core reset's chains are held by dont_touch, which is lifted for the one connection and set again.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spot_of {inst} {
  if {[dict exists $::place $inst]} {
    return [dict get $::place $inst]
  }
  return [location $inst]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The routes of every net that is touched from here on are redone at the end.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# NEW INSTANCES
# Registers keep their names, so that the equivalence checks pair them. Gates of the copy are named after
# their place in the patched netlist. Flip-flops come in as their scan versions, as the flow swaps them.
set new_insts {}
set net_of [dict create]
set cell_pins [dict create]
foreach entry $::eco_cells {
  lassign $entry name cell kind pins
  if {$kind eq "register"} {
    set cell [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $cell]
    # Bit indices are escaped in the database's names, as the netlist reader stores them.
    set inst_name [string map {[ \\[ ] \\]} $name]
  } else {
    set inst_name eco_[string trim $name _]
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  dict set cell_pins $inst $pins
  dict set kind_of $inst $kind
}
note "instances added: [llength $new_insts]"

# SOURCES
# Nets at the edge of the copy are those of the routed top: a port, a register's or cell's output, or a gate of
# the frozen netlist that computes the same function.
set sources [dict create]
foreach entry $::eco_sources {
  lassign $entry net key
  dict set sources $net $key
}

proc source_net {key} {
  if {[string match match:* $key]} {
    set key [string range $key 6 end]
  }
  if {[string match port:* $key]} {
    return [port_input [string range $key 5 end]]
  }
  set pin [lindex [split $key /] end]
  set name [string range $key 0 end-[expr {[string length $pin] + 1}]]
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: source $key is not in the routed top"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_[string map {[ _ ] _ . _ $ _ / _} $key]]
    $iterm connect $net
  }
  return $net
}

# An input port is read through its input buffer, as the flow buffers every port. A port that nothing read
# before gets one of its own.
proc port_input {name} {
  set net [find_port_net $name]
  set buffers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {$loads == 1 && [llength $buffers] == 1} {
    return [[[lindex $buffers 0] findITerm X] getNet]
  }
  if {$loads > 0} {
    return $net
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] eco_input_[string map {[ _ ] _} $name]]
  set inner [odb::dbNet_create $::block eco_input_[string map {[ _ ] _} $name]_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  lappend ::new_insts $buffer
  dict set ::kind_of $buffer gate
  dict set ::cell_pins $buffer {}
  touch $net
  note "port $name: input buffer [$buffer getName] added"
  return $inner
}

# Ports whose driver changes keep their net, which the new driver takes over.
set port_drivers {}
foreach point $::eco_points {
  lassign $point kind name net why
  if {$kind ne "port"} {
    continue
  }
  set port_net [find_port_net $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      note "port $name: old driver [[$iterm getInst] getName] disconnected"
      lappend port_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  dict set net_of $net $port_net
  touch $port_net
}

proc eco_net {net} {
  if {[dict exists $::net_of $net]} {
    return [dict get $::net_of $net]
  }
  if {$net eq "1'b0" || $net eq "1'b1"} {
    error "eco: constant $net on a copied pin"
  }
  if {[dict exists $::sources $net]} {
    set found [source_net [dict get $::sources $net]]
  } else {
    set found [odb::dbNet_create $::block eco_[string map {[ _ ] _ . _ $ _ / _} [string trim $net _]]]
  }
  dict set ::net_of $net $found
  return $found
}

# CONNECTIONS
# Clock, reset and scan pins of the new flip-flops are joined after placement, to tree nets next to them.
set deferred {}
foreach inst $new_insts {
  foreach {pin net} [dict get $cell_pins $inst] {
    if {[dict get $kind_of $inst] eq "register" && $pin in {CLK RESET_B}} {
      set key [expr {[dict exists $sources $net] ? [dict get $sources $net] : "internal"}]
      if {$key ne "internal"} {
        lappend deferred [list $inst $pin $key]
        continue
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set target [eco_net $net]
    $iterm connect $target
    touch $target
  }
}

# Changed register inputs leave their old cones, which are swept below.
set old_nets {}
foreach point $::eco_points {
  lassign $point kind name net why
  if {$kind ne "pin"} {
    continue
  }
  set pin [lindex [split $name /] end]
  set inst [find_inst [string range $name 0 end-[expr {[string length $pin] + 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no register for $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
    $iterm disconnect
  }
  set target [eco_net $net]
  $iterm connect $target
  touch $target
}

# SWEEP
# A gate whose outputs reach nothing is removed, and so on backwards. Registers, macros, the tree's cells and
# cells held by dont_touch stay.
set removed {}
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([load_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set candidates [dict create]
foreach inst $port_drivers {
  dict set candidates $inst 1
}
foreach net $old_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    dict set candidates $driver 1
  }
}
set destroyed [dict create]
while {[dict size $candidates]} {
  set next [dict create]
  foreach inst [dict keys $candidates] {
    if {[dict exists $destroyed $inst] || [lsearch -exact $new_insts $inst] >= 0 || ![dead $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    foreach net $inputs {
      touch $net
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        dict set next $driver 1
      }
    }
  }
  set candidates $next
}
note "instances removed: [llength $removed]"
foreach line $removed {
  note "  removed $line"
}

set place [dict create]

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to, new ones by their own starts, and
# the legalizer then moves only the new cells, since every other one is locked.
foreach round {1 2 3 4 5 6} {
  foreach inst $new_insts {
    if {[dict get $kind_of $inst] eq "shared"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] >= 0} {
          if {[dict exists $place $neighbour]} {
            lassign [dict get $place $neighbour] x y
          } else {
            continue
          }
        } elseif {[[$neighbour getMaster] getType] eq "BLOCK"} {
          lassign [$other getAvgXY] found x y
        } else {
          lassign [location $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# SHARED NETS
# A net that the copy takes from the routed top keeps its driver. Where that driver is of the two weakest sizes and
# a new load would sit over 50 um away, a new buffer beside the driver takes the new loads, so that the frozen
# paths through it see one more pin and no new long wire.
set shared 0
foreach entry $::eco_sources {
  lassign $entry net key
  if {![string match match:* $key] || ![dict exists $net_of $net]} {
    continue
  }
  set target [dict get $net_of $net]
  set driver [driver_of $target]
  if {$driver eq "NULL" || ![regexp {_[12]$} [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set reach 0
  foreach iterm $loads {
    set reach [expr {max($reach, [distance [location $driver] [spot_of [$iterm getInst]]])}]
  }
  if {$reach <= 50000} {
    continue
  }
  incr shared
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_shared_$shared]
  set branch [odb::dbNet_create $block eco_shared_$shared\_net]
  [$buffer findITerm A] connect $target
  [$buffer findITerm X] connect $branch
  touch $target
  touch $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend new_insts $buffer
  dict set kind_of $buffer shared
  dict set place $buffer [location $driver]
}
note "buffers on shared nets: $shared"

# TREE PINS
# A new flip-flop joins the nearest leaf net of its clock, reset or scan enable tree that has room under the
# kit's fanout limit of 8. Clock leaves behind a clock gate are left out, since the new registers are free-running.
proc tree_nets {root pin} {
  set nets [list [list $root 0]]
  set result {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set leaf 0
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      # A clock gate's CLK pin is no register: the tree builder clocks such leaves early to make up for the gate.
      if {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm Q] ne "NULL"} {
        set leaf 1
      } else {
        set branch 1
      }
      if {[string match sg13g2_buf_* $cell]} {
        set output [$inst findITerm X]
        set next $inverted
      } elseif {[string match sg13g2_inv_* $cell]} {
        set output [$inst findITerm Y]
        set next [expr {!$inverted}]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] $next]
      }
    }
    # Only leaves of the root's own polarity serve, and only those that drive nothing but such pins, so that a
    # new register is clocked as late as its neighbours.
    if {$leaf && !$branch && !$inverted} {
      lappend result $net
    }
  }
  return $result
}


# Where no leaf within 250 um has room, the nearest leaf's driver gets a twin on the same parent net, placed at
# the new flip-flop, and its net becomes a leaf with room. A twin with few loads clocks its flip-flops early, so
# a leaf with room is taken even some way off.
proc nearest_leaf {nets spot} {
  set best ""
  set best_distance 0
  set full ""
  set full_distance 0
  foreach net $nets {
    set driver [driver_of $net]
    set here [expr {$driver eq "NULL" ? $spot : [spot_of $driver]}]
    set gap [distance $here $spot]
    if {[load_count $net] >= $::fanout_limit} {
      if {$driver ne "NULL" && ($full eq "" || $gap < $full_distance)} {
        set full $net
        set full_distance $gap
      }
      continue
    }
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne "" && ($full eq "" || $best_distance < 250000)} {
    return [list $best $best_distance]
  }
  if {$full eq ""} {
    error "eco: no tree net near $spot among [llength $nets]"
  }
  set driver [driver_of $full]
  set input [$driver findITerm A]
  set parent [$input getNet]
  if {[load_count $parent] >= $::fanout_limit} {
    error "eco: tree net [$parent getName] above [$full getName] is full too"
  }
  set master [$driver getMaster]
  incr ::twins
  set twin [odb::dbInst_create $::block $master eco_leaf_$::twins\_[$driver getName]]
  set output [expr {[$twin findITerm X] ne "NULL" ? [$twin findITerm X] : [$twin findITerm Y]}]
  set net [odb::dbNet_create $::block eco_leaf_$::twins\_[$full getName]]
  $net setSigType [$full getSigType]
  [$twin findITerm A] connect $parent
  $output connect $net
  lappend ::new_insts $twin
  dict set ::kind_of $twin tree
  dict set ::place $twin $spot
  touch $parent
  touch $net
  note "tree: [$twin getName] ([$master getName]) added on [$parent getName] for a leaf at $spot"
  return [list $net 0]
}

set extra_leaves [dict create]
foreach item $deferred {
  lassign $item inst pin key
  if {[string match port:* $key]} {
    set root [find_port_net [string range $key 5 end]]
  } else {
    set root [source_net $key]
  }
  set nets [tree_nets $root $pin]
  if {[dict exists $extra_leaves $key]} {
    lappend nets {*}[dict get $extra_leaves $key]
  }
  lassign [nearest_leaf $nets [spot_of $inst]] net gap
  if {[lsearch -exact $nets $net] < 0} {
    dict lappend extra_leaves $key $net
  }
  join_net [$inst findITerm $pin] $net
  touch $net
  note "[$inst getName]/$pin -> [$net getName] ([expr {$gap / 1000.0}] um, [load_count $net] loads)"
}

set enable_nets [tree_nets [find_port_net scan_en] SCE]
foreach inst $new_insts {
  if {[dict get $kind_of $inst] ne "register"} {
    continue
  }
  lassign [nearest_leaf $enable_nets [spot_of $inst]] net gap
  if {[lsearch -exact $enable_nets $net] < 0} {
    lappend enable_nets $net
  }
  join_net [$inst findITerm SCE] $net
  touch $net
  note "[$inst getName]/SCE -> [$net getName] ([expr {$gap / 1000.0}] um)"
}

# SCAN CHAINS
# A new flip-flop goes into a chain in front of the nearest flip-flop of its clock, one that is not the follower
# of a synchronizer's first stage, so that no chain leaves such a stage to another cell.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
# A run of flip-flops of one clock inside a chain of the other, which the 1.1 stitch made behind the
# synchronizer's leader, leaves that chain and goes in front of the nearest flip-flop of its own clock. Only
# scan connections change.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm Q] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set follower_of [dict create]
set start_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  lappend start_flops $inst
  set source [scan_source $inst]
  if {$source ne ""} {
    dict set follower_of $source $inst
  }
}
foreach first $start_flops {
  set leader [scan_source $first]
  if {$leader eq "" || [clock_root $leader] eq [clock_root $first]} {
    continue
  }
  set clock [clock_root $first]
  set run [list $first]
  set last $first
  while {[dict exists $follower_of $last] && [clock_root [dict get $follower_of $last]] eq $clock} {
    set last [dict get $follower_of $last]
    lappend run $last
  }
  # A run that never returns to the leader's clock is the rest of a chain of its own clock, entered at the end
  # of a run that is moved.
  if {![dict exists $follower_of $last] || [clock_root [dict get $follower_of $last]] ne [clock_root $leader]} {
    continue
  }
  set rejoin [dict get $follower_of $last]
  set target ""
  foreach other $start_flops {
    if {[lsearch -exact $run $other] >= 0 || [clock_root $other] ne $clock} {
      continue
    }
    if {[[$other findITerm SCD] getNet] eq [[$other findITerm D] getNet]} {
      continue
    }
    set gap [distance [location $first] [location $other]]
    if {$target eq "" || $gap < $target_gap} {
      set target $other
      set target_gap $gap
    }
  }
  set leader_net [[$first findITerm SCD] getNet]
  set target_net [[$target findITerm SCD] getNet]
  set last_net [[$last findITerm Q] getNet]
  foreach {iterm net} [list [$rejoin findITerm SCD] $leader_net [$first findITerm SCD] $target_net \
                          [$target findITerm SCD] $last_net] {
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  note "scan: [llength $run] $clock flip-flops from [$first getName] leave the [clock_root $leader] chain at\
        [$leader getName] and go in front of [$target getName] ([expr {$target_gap / 1000.0}] um)"
}

set chain_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set scan_input [[$inst findITerm SCD] getNet]
  if {$scan_input eq "NULL" || $scan_input eq [[$inst findITerm D] getNet]} {
    continue
  }
  dict lappend chain_flops [clock_root $inst] $inst
}
foreach inst $new_insts {
  if {[dict get $kind_of $inst] ne "register"} {
    continue
  }
  set clock [clock_root $inst]
  set spot [spot_of $inst]
  set best ""
  foreach other [dict get $chain_flops $clock] {
    set gap [distance $spot [location $other]]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  set scan_input [[$best findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_input
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
  touch $scan_input
  touch [[$inst findITerm Q] getNet]
  note "scan: [$inst getName] on $clock before [$best getName] ([expr {$best_gap / 1000.0}] um)"
}

remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set held $inst $status
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  if {![dict exists $place $inst]} {
    error "eco: no place for [$inst getName]"
  }
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [dict keys $held] {
  $inst setPlacementStatus [dict get $held $inst]
}
set moved 0
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  set shift [distance [list $x $y] [location $inst]]
  if {$shift > 40000} {
    incr moved
    note "  [$inst getName] placed [expr {$shift / 1000.0}] um from its start"
  }
}

# SUPPLIES
global_connect
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# ROUTING
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set antennas [check_antennas]
note "antenna violations after routing: $antennas"

# A repair of what the ECO itself left failing, before fill. The start cells stay locked through it, so that
# only new cells are placed, and every start cell and every net that the ECO did not touch is held by
# dont_touch, so that the repair works on the ECO's own cells and nets alone.
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  set untouchable {}
  foreach inst [dict keys $held] {
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend untouchable $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend untouchable $net
    }
  }
  source $::env(ECO_REPAIR_TCL)
  foreach object $untouchable {
    $object setDoNotTouch 0
  }
  foreach inst [dict keys $held] {
    $inst setPlacementStatus [dict get $held $inst]
  }
  note "antenna violations after repair: [check_antennas]"
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
close $report
write_db $::env(ECO_OUT)
