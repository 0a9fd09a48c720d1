Bank trial placement
====================

The first synthesis of the whole bank RTL at ``WAYS`` = 4 gave 8,823 cells with
2,389 registers, against the plan's estimate of about 15,000. Four ways is the
largest setting the plan accepts, so ``WAYS`` stays at 4 and the bank is smaller
than planned. The size estimate in the plan assumed about 20 um2 a cell, and the
bank's logic is mostly wide registers and compares, so fewer cells carry the
same function.

The bank was placed on the 1870 x 640 um outline with the 256x48 row south in
MX and the 64x64 pair north in R0, scan flip-flops swapped after the floorplan
and stitched into four chains after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 8,823 (2,389 registers)
   * - utilization after detailed placement
     - 46.2%
   * - setup WNS, slow corner, ideal clocks
     - 0.00 ns (worst +0.56 ns)
   * - hold before the tree
     - -0.36 ns, all at SRAM data inputs
   * - scan chains
     - 606, 606, 609 and 605 flip-flops

The worst path ran from the interval age compare through the load slot choice
to the address of the westmost line SRAM, about 20 gate levels and 1.2 mm of
wire. It was passed to the RTL as a pipelining item. Utilization came out below
the 52% target because the cell area is below the estimate. The outline is
fixed from the measured area at RTL freeze, which this run does not reach.
