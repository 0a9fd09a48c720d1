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
# modules at the control registers farthest from them, then modules spread over the whole standard-cell area.
set ::spare_units {
  {u_drain.* 5 clk}
  {u_index.* 5 clk}
}
set ::spare_reach_modules 2
set ::spare_spread 4
set ::spare_spread_clock clk

# Main modules keep this far from the die's edges, in um, clear of the port registers and edge repeaters.
set ::spare_edge 50.0

# No register of a control unit may lie farther from its nearest module than this, in um (Manhattan).
set ::spare_reach 300.0

# Strip modules for rows outside the main area: none in the bank.
set ::spare_strip_module {}
set ::spare_strips {}
