foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# SPARE MODULES
set main 0
set strip 0
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare(\d+)_} [$inst getName] -> number]} {
    dict lappend modules [scan $number %d] $inst
  }
}
# An error would leave the hidden window open until the time limit, so the script exits at once.
if {[dict size $modules] == 0} {
  puts "no spare modules in $::env(SPARE_DEF)"
  exit 1
}

# DISPLAY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# HIGHLIGHTS
# Highlight groups 4 and 1 are red and yellow: modules with flip-flops, and strip modules.
set cells 0
dict for {number insts} $modules {
  set flops [llength [lmap inst $insts {expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? $inst : [continue]}}]]
  set group [expr {$flops ? 4 : 1}]
  incr [expr {$flops ? "main" : "strip"}]
  set sx 0
  set sy 0
  foreach inst $insts {
    gui::highlight_inst [$inst getName] $group
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr cells
  }
  set x [ord::dbu_to_microns [expr {$sx / [llength $insts]}]]
  set y [ord::dbu_to_microns [expr {$sy / [llength $insts]}]]
  gui::add_label $x [expr {$y + 12}] [format %02d $number] "bottom center" [expr {$flops ? "red" : "yellow"}] 14
}
puts "spare picture: $main main and $strip strip modules, $cells cells"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName] center black 18
  }
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
# SPARE_AREA=main frames the main modules with 60 um around them.
if {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) eq "main"} {
  set boxes {}
  dict for {number insts} $modules {
    foreach inst $insts {
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set box [$inst getBBox]
        lappend boxes [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
      }
    }
  }
  set xs [lmap {x y} $boxes {set x}]
  set ys [lmap {x y} $boxes {set y}]
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - 60}] [expr {[tcl::mathfunc::min {*}$ys] - 60}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 60}] [expr {[tcl::mathfunc::max {*}$ys] + 60}]]
} else {
  set area [list -40 -40 [expr {$width + 40}] [expr {$height + 40}]]
}
lassign $area x1 y1 x2 y2
gui::add_label $x1 [expr {$y1 + 4}] "$main spare modules with flip-flops (red), $strip strip modules (yellow), $cells cells" \
  "bottom left" white 18
save_image -area $area -width $::env(SPARE_IMAGE_WIDTH) $::env(SPARE_IMAGE)
exit
