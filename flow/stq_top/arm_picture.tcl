foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The supply grid and every other signal wire are taken off this copy, so that the far bank's buses show
# from the corner region to the near bank's port edge and on from its far edge to the far bank.
set near [$block findInst $::env(PICTURE_NEAR_BANK)]
if {$near eq "NULL"} {
  error "no instance $::env(PICTURE_NEAR_BANK)"
}
set request {}
set response {}
set kept [dict create]
foreach iterm [$near getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  switch -glob [[$iterm getMTerm] getName] {
    ft_req_* { lappend request $net }
    ft_rsp_* { lappend response $net }
    default { continue }
  }
  dict set kept [$net getName] 1
}
if {![llength $request] || ![llength $response]} {
  error "$::env(PICTURE_NEAR_BANK) has no connected feedthrough pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  } elseif {![dict exists $kept [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "arm picture: [llength $request] request and [llength $response] response nets"

# Requests in the first highlight colour, responses in the second
foreach net $request {
  gui::highlight_net [$net getName] 0
}
foreach net $response {
  gui::highlight_net [$net getName] 1
}

# Inside the bank the buses are the bank's own wiring, which its abstract hides, so a ruler marks each bus from
# the middle of its pins on one edge to the middle of its pins on the other.
proc pin_middle {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set count [llength $xs]
  return [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / $count}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / $count}]] $count]
}
foreach {bus into outof} {ft_req ft_req_i* ft_req_o* ft_rsp ft_rsp_i* ft_rsp_o*} {
  lassign [pin_middle $near $into] x0 y0 count
  lassign [pin_middle $near $outof] x1 y1
  gui::add_ruler $x0 $y0 $x1 $y1 "$bus, $count nets"
}
# The banks' TopMetal1 supply pins would cover the rulers, and the names are put below them.
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [[$near getMaster] getName]} {
    set box [$inst getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 5}]] [$inst getName]
  }
}
# The south arm and the west end of the corner region, up to just past the inner corner
source [file join [file dirname [info script]] outline.tcl]
save_image -area [list 0 0 [expr {$inner_x + 60}] [expr {$inner_y + 20}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
