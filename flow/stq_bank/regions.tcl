# REGISTER REGIONS
# Two kinds of registers are held near the pins that they serve. Both regions are inclusive, so other cells
# may share them.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]

# Macro that drives the net, directly or through buffers, if any.
proc driving_macro {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      return $driver
    }
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [driving_macro [[$driver findITerm A] getNet]]
    }
  }
  return ""
}

proc hold_in_region {name x1 y1 x2 y2 members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# SRAM OUTPUT REGISTERS
# The SRAMs' clock-to-output of 5.2 to 5.6 ns leaves little time for wire, so each register loaded straight
# from an SRAM output sits in a strip 40 um deep along that macro's pin edge.
set strip_depth 40.0
set band_low [$die yMin]
set band_high [$die yMax]
set sram_registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set macro [driving_macro $data]
  if {$macro ne ""} {
    dict lappend sram_registers $macro $inst
  }
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set depth [expr {round($strip_depth * $dbu)}]
  if {[$macro getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + $halo}]
    set y2 [expr {$y1 + $depth}]
    set band_low [expr {max($band_low, $y1)}]
  } else {
    set y2 [expr {[$box yMin] - $halo}]
    set y1 [expr {$y2 - $depth}]
    set band_high [expr {min($band_high, $y2)}]
  }
  set members [expr {[dict exists $sram_registers $macro] ? [dict get $sram_registers $macro] : {}}]
  hold_in_region "sram_outputs_[[$macro getMaster] getName]_[llength [$block getRegions]]" \
    [$box xMin] $y1 [$box xMax] $y2 $members
  puts "regions: [llength $members] registers along the pins of [$macro getName]"
}

# FEEDTHROUGH REPEATERS
# The repeater at each end of a feedthrough stands at the edge of its pin, so that the bit crosses the bank as
# one wire. West repeaters fill a strip along the west edge above the line row, east ones join the port
# registers.
set west_repeaters {}
set east_repeaters {}
foreach bterm [$block getBTerms] {
  if {![string match ft_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      continue
    }
    if {[string match ft_req_o* [$bterm getName]] || [string match ft_rsp_i* [$bterm getName]]} {
      lappend west_repeaters $cell
    } else {
      lappend east_repeaters $cell
    }
  }
}
set strip_width 40.0
set west_limit [expr {[$die xMin] + round($strip_width * $dbu)}]
hold_in_region west_repeaters [$die xMin] $band_low $west_limit [$die yMax] $west_repeaters
puts "regions: [llength $west_repeaters] repeaters along the west edge"

# PORT REGISTERS
# Registers that take an input port on their data pin or drive an output port stay at the east end of the
# band, next to the port edge, unless an SRAM output loads them.
set region_depth 160.0
set port_registers $east_repeaters
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst getGroup] ne "NULL"} {
    continue
  }
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      lappend port_registers $inst
      break
    }
  }
}
hold_in_region port_registers [expr {[$die xMax] - round($region_depth * $dbu)}] $band_low [$die xMax] $band_high \
  $port_registers
puts "regions: [llength $port_registers] port registers and repeaters in the last $region_depth um of the band"
