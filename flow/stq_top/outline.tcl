# The L outline: its bounding box and the inner corner, the one vertex on neither side of the box
set outline $::env(DIE_AREA)
set die_east [tcl::mathfunc::max {*}[lmap {x y} $outline { set x }]]
set die_north [tcl::mathfunc::max {*}[lmap {x y} $outline { set y }]]
foreach {x y} $outline {
  if {$x > 0 && $x < $die_east && $y > 0 && $y < $die_north} {
    set inner_x $x
    set inner_y $y
  }
}
if {![info exists inner_x]} {
  error "DIE_AREA has no inner corner: $outline"
}
