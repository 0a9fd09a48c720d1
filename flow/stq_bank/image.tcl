read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BANK_DEF)
set block [ord::get_db_block]

# FEEDTHROUGH REPEATERS AND NETS
set repeaters {request {} response {}}
set nets {request {} response {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_ft.* $name]} {
    continue
  }
  set bus [expr {[string match u_ft.g_req* $name] ? "request" : "response"}]
  dict lappend repeaters $bus $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict lappend nets $bus [$net getName]
    }
  }
}
set request [llength [dict get $repeaters request]]
set response [llength [dict get $repeaters response]]
# An error would leave the hidden window open until the time limit, so the script exits at once.
if {!$request || !$response} {
  puts "no feedthrough repeaters in $::env(BANK_DEF)"
  exit 1
}
puts "bank picture: $request request and $response response repeaters"

# DISPLAY
# The supply grid, the bank's own wiring and the fill cells would cover the feedthroughs, so none of them is drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# HIGHLIGHTS
# Highlight groups 3, 1 and 4 are magenta, yellow and red.
foreach net [lsort -unique [dict get $nets request]] {
  gui::highlight_net $net 3
}
foreach net [lsort -unique [dict get $nets response]] {
  gui::highlight_net $net 1
}
foreach name [concat {*}[dict values $repeaters]] {
  gui::highlight_inst $name 4
}

# LABELS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  regexp {_(\d+x\d+)_} [$master getName] -> size
  set box [$inst getBBox]
  gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    "[lindex [split [$inst getName] .] 0] $size" center black 20
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
gui::add_label 0 [expr {$height + 12}] "far edge (west): feedthrough pins" "bottom left" white 20
gui::add_label $width [expr {$height + 12}] "port edge (east): bus and feedthrough pins" "bottom right" white 20
gui::add_label 0 -12 "[expr {$request / 2}] request feedthroughs" "top left" magenta 20
gui::add_label [expr {$width / 2}] -12 "[expr {$response / 2}] response feedthroughs" "top center" yellow 20
gui::add_label $width -12 "[expr {$request + $response}] u_ft repeaters" "top right" red 20

# The margins leave room for the labels and the pin markers outside the edges.
save_image -area [list -80 -70 [expr {$width + 80}] [expr {$height + 70}]] -width $::env(BANK_IMAGE_WIDTH) \
  $::env(BANK_IMAGE)
exit
