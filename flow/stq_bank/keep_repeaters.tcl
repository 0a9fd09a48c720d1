# FEEDTHROUGH REPEATERS
# Each feedthrough bit has one repeater at each edge of the bank. The floorplan's repair would take them out as
# plain buffers, so they are kept as instantiated.
set block [ord::get_db_block]
set repeaters {}
foreach bterm [$block getBTerms] {
  if {![string match ft_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend repeaters [get_cells -quiet [$cell getName]]
    }
  }
}
set_dont_touch $repeaters
puts "feedthroughs: [llength $repeaters] repeaters kept"
