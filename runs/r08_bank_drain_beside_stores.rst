Bank rebuilt with drains and clears beside stores
=================================================

Letting DRAIN and CLEAR walk beside the stores behind them raised the
workload's request rate from 54.1% to 73.6% and cut the drain from 4.95 to
3.62 cycles per line, as the sign-off command runs the testbench. The bank was
rebuilt from synthesis to GDS on that RTL (commit 2e1b0f3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after the tree and repair
     - 14,589
   * - utilization (flow report)
     - 51%
   * - setup / hold at global route, flow extraction
     - +0.650 / +0.086 ns
   * - setup at sign-off, slow corner
     - -0.087 ns on 3 of 6,128 endpoints, -0.205 ns in all
   * - router violations after the pin vias
     - 0

The whole sign-off run of the bank passed lock, design, bench, coverage,
mutants, netlist runs, size, structure, crossings, equivalence, RTL match,
placement, macros, grid, routing, antenna, power, IR drop, parasitics,
corners, clocks, electrical, sdc, constrained, exceptions and LVS. Its one
failing check is setup slack: the worst path runs from the drain walk's
command register to the store-visible report register, a path that the new
interlock between a clear and a store that has read the same set created.
The flow's placement-based estimate after the tree read about 0.7 ns better
than sign-off's extraction on it, so repair never worked on it. A setup
margin of about 0.3 ns in the repair after the tree, or a register stage on
that interlock, is the next step; neither was run.

DRC had run its main and back-end decks and was still in the single-core
extra rules when this state was committed, so this layout has no DRC verdict;
r03's layout was clean. Ten mutant survivors of the bank's own draw are listed
in the run's notes and join those of r06 as open weaknesses of the testbench.
