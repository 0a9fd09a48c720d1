source [file join [file dirname [info script]] outline.tcl]

# Places the ports that match patterns in name order, from a first centre by a fixed step
proc place_pin_row {patterns layer x y step_x step_y} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    error "no port matches $patterns"
  }
  set size {1.0 0.2}
  if {$step_y == 0} {
    set size {0.2 1.0}
  }
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# The router takes the notch for an obstruction, so a pin that touches the inner edges counts
# as a short against it. Pins on those edges stop one track short of the edge.
set notch_gap 0.42

# CORE PORT, north edge of the south arm, west from the inner corner
place_pin_row {core_req_valid core_req_store core_req_addr* core_req_data* core_req_strb* core_req_close core_rsp_data*} \
  Metal2 [expr {$inner_x - 4.8}] [expr {$inner_y - 0.5 - $notch_gap}] -1.44 0

# VERDICT AND PORT CONTROL, west edge of the east arm, below its near bank
# These pins stay within the channel above the corner region, because the 20 um margin beside
# the bank has no room for the wires of more of them.
place_pin_row {core_req_ready core_rsp_valid core_rsp_hit* core_close_req chk_*} \
  Metal3 [expr {$inner_x + 0.5 + $notch_gap}] [expr {$inner_y + 2.94}] 0 2.52

# AXI4, south edge of the corner region
place_pin_row {m_axi_*} Metal2 [expr {$die_east - 100.8}] 0.5 -2.4 0

# AHB-LITE, east edge of the corner region
place_pin_row {ahb_*} Metal3 [expr {$die_east - 0.5}] [expr {$inner_y - 10.08}] 0 -2.52

# CLOCKS, RESETS AND TEST, east edge below the AHB-Lite pins
place_pin_row {clk hclk rst_n hresetn test_mode scan_en scan_in* scan_out*} \
  Metal3 [expr {$die_east - 0.5}] 340.2 0 -2.52
