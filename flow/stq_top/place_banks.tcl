source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] bank_supply.tcl]

# BANK PLACEMENT
# Rotated banks are placed here, not by the macro placer.
set margin 20.16
set channel 30.0

set bank [[ord::get_db] findMaster stq_bank]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# Origins on the Metal4 and Metal3 track grids, so that bank pins meet tracks in both orientations
proc snap_down {value pitch} {
  expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}
}

# The near bank of each arm sits a whole number of supply pitches from the far one, so that
# the same straps meet the supply pins of both. The channel between them is then at most 30 um.
set supply_pitch [supply_pitch [supply_pins $bank R0]]
set bank_step [expr {floor(($bank_width + $channel) / $supply_pitch) * $supply_pitch}]

# SOUTH ARM, PORT EDGES EAST
set far_x $margin
set near_x [expr {$far_x + $bank_step}]
place_inst -name u_bank0 -location [list $far_x $margin] -orientation R0 -status FIRM
place_inst -name u_bank1 -location [list $near_x $margin] -orientation R0 -status FIRM

# EAST ARM, PORT EDGES SOUTH
set arm_x [expr {$inner_x + $margin}]
# Rounded down, so that the channel to the corner region stays within 30 um.
set near_y [snap_down [expr {$inner_y + $channel}] 0.42]
set far_y [expr {$near_y + $bank_step}]
place_inst -name u_bank2 -location [list $arm_x $near_y] -orientation R270 -status FIRM
place_inst -name u_bank3 -location [list $arm_x $far_y] -orientation R270 -status FIRM

# FIT
# The corner region starts one channel east of the near bank of the south arm.
set corner_west [expr {$near_x + $bank_width + $channel}]
set east_gap [expr {$die_east - $arm_x - $bank_height}]
set north_gap [expr {$die_north - $far_y - $bank_width}]
puts [format "corner region %.2f x %.2f um, inner corner (%.2f %.2f), margins east %.2f north %.2f" \
  [expr {$die_east - $corner_west}] $inner_y $inner_x $inner_y $east_gap $north_gap]
if {$east_gap < $margin || $north_gap < $margin || $corner_west > $inner_x} {
  error "the banks do not fit the outline with $margin um margins"
}

# INNER MARGIN OF THE SOUTH ARM
# Nothing of the top sits between the south arm's banks and the notch, and the rail of the top
# row there lies on the notch edge, where no strap can reach it. The rows are therefore cut
# back to the near bank's port edge, so that no rail is left unfed. The row on the notch edge
# is cut back to the inner corner, since its rail is fed only from its east end.
set trim_x [ord::microns_to_dbu [expr {$near_x + $bank_width - 15.0}]]
set arm_top [ord::microns_to_dbu [expr {$margin + $bank_height}]]
set trimmed 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $arm_top || [$box yMax] > [ord::microns_to_dbu $inner_y] || [$box xMin] >= $trim_x} {
    continue
  }
  set row_trim $trim_x
  if {[$box yMax] == [ord::microns_to_dbu $inner_y]} {
    set row_trim [ord::microns_to_dbu $inner_x]
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  incr trimmed
  set start [expr {int(ceil(double($row_trim) / $site_width)) * $site_width}]
  if {$row_end > $start} {
    odb::dbRow_create [ord::get_db_block] $name $site $start $y $orient HORIZONTAL \
      [expr {($row_end - $start) / $site_width}] $site_width
  }
}
puts "inner margin of the south arm: $trimmed rows cut back to x [format %.2f [ord::dbu_to_microns $trim_x]]"
