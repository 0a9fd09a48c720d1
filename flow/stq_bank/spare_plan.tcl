# SPARE CELLS OF THE BANK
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
  {u_drain.* 5 clk}
  {u_index.* 4 clk}
  {u_in.*    2 clk}
}
set ::spare_reach_modules 2
set ::spare_spread 3
set ::spare_spread_clock clk

# Most of the bank's flip-flops sit behind clock gates, so the free-running root that clocks the spares has few
# other sinks near them, and a module may need a leaf of its own, but never a branch.
set ::spare_own_leaves 16

# Main modules keep this far from the die's edges, in um, clear of the port registers and edge repeaters.
set ::spare_edge 25.0

# No register of a control unit may lie farther from its nearest module than this, in um (Manhattan).
set ::spare_reach 300.0

# A spare flip-flop that needs a reset finds a reset net of its domain with room within this, in um. The
# module's buf_8 repeats the reset at the module where the net is far.
set ::spare_reset_reach 250.0

# Strip modules for rows outside the main area: none in the bank.
set ::spare_strip_module {}
set ::spare_strips {}
