# SPARE CELLS OF THE TOP
# Derived in the plan under Spare cells. The insertion after global placement and the own check on the final
# layout both read this file.

# MODULE
# Master and count. Inputs are tied low except the flip-flops' resets, which are tied high.
set ::spare_module {
  sg13g2_sdfrbp_1 2
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_and2_1   1
  sg13g2_or2_1    1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_a22oi_1  1
  sg13g2_mux2_1   1
  sg13g2_xor2_1   1
  sg13g2_xnor2_1  1
  sg13g2_inv_1    2
  sg13g2_buf_8    1
}

# PLACES
# Modules among the registers of each control unit (name pattern, modules, clock of their flip-flops), then
# modules at the control registers farthest from them, then modules spread over the flip-flops of every unit.
set ::spare_units {
  {u_tracker.*   3 clk}
  {u_csr.*       3 clk}
  {u_axi_wr.*    5 clk}
  {u_req_port.*  3 clk}
  {u_ahb_slave.* 1 hclk}
}
set ::spare_reach_modules 3
set ::spare_spread 5
set ::spare_spread_clock clk

# The top's free-running root clocks thousands of flip-flops, so spares mostly share leaves with real sinks,
# but the tree builder may still give a module's flip-flop a leaf of its own.
set ::spare_own_leaves 23

# Main modules keep this far from the die's edges, in um, clear of the port registers and edge repeaters.
set ::spare_edge 30.0

# No register of a control unit may lie farther from its nearest module than this, in um (Manhattan).
set ::spare_reach 300.0

# A spare flip-flop that needs a reset finds a reset net of its domain with room within this, in um. The
# module's buf_8 repeats the reset at the module where the net is far.
set ::spare_reset_reach 250.0

# STRIP MODULES
# The rows in the margins and channels hold the far banks' clock, reset, test and scan buffers, ties and
# antenna diodes. A fix there is a buffer or an inverted term, so their modules hold no flip-flop.
set ::spare_strip_module {
  sg13g2_buf_8   1
  sg13g2_buf_2   1
  sg13g2_inv_1   2
  sg13g2_nand2_1 1
  sg13g2_nor2_1  1
}

# One strip module in the outer margin beside every bank, in the channel between the banks of each arm, at
# the west end of the south arm, at the north end of the east arm and in the channel between the corner
# region and the east arm.
set ::spare_strips {}
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 10.0]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stq_bank"} {
    lappend banks $inst
  }
}
foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set box [$bank getBBox]
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bank getOrient] eq "R0"} {
    lappend ::spare_strips [list "[$bank getName] outer margin" $mid_x [expr {[$box yMin] - $margin}]]
  } else {
    lappend ::spare_strips [list "[$bank getName] outer margin" [expr {[$box xMax] + $margin}] $mid_y]
  }
}
set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap bank $banks {expr {[$bank getOrient] eq "R0" ? $bank : [continue]}}]]
set east [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap bank $banks {expr {[$bank getOrient] ne "R0" ? $bank : [continue]}}]]
set first [[lindex $south 0] getBBox]
set second [[lindex $south 1] getBBox]
lappend ::spare_strips [list "south arm west end" [expr {[$first xMin] - $margin}] [expr {([$first yMin] + [$first yMax]) / 2}]]
lappend ::spare_strips [list "south arm channel" [expr {([$first xMax] + [$second xMin]) / 2}] [expr {([$first yMin] + [$first yMax]) / 2}]]
set first [[lindex $east 0] getBBox]
set second [[lindex $east 1] getBBox]
lappend ::spare_strips [list "east arm channel" [expr {([$first xMin] + [$first xMax]) / 2}] [expr {([$first yMax] + [$second yMin]) / 2}]]
lappend ::spare_strips [list "east arm north end" [expr {([$second xMin] + [$second xMax]) / 2}] [expr {[$second yMax] + $margin}]]
lappend ::spare_strips [list "corner channel" [expr {([$first xMin] + [$first xMax]) / 2}] [expr {[$first yMin] - $margin}]]
