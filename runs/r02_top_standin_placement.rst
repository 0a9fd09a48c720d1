Top placement on a stand-in bank and the pin-access trial
=========================================================

The top was first placed with a bank abstract of its own (1870 x 640 um,
pins on Metal3 and Metal4 at 0.96 um pitch, TopMetal1 supply pins), because the
bank's views did not exist yet. Its synthesis with the banks as black boxes gave
18,087 cells and 4,377 flip-flops, well above the plan's 13,000. The bypass is
about two thirds of it.

The corner region was sized from that area at about 50% density, with about
66,000 um2 for scan and 15% for repair, which gave 1550.88 x 680.4 um. The plan's
first estimate of 900 um was about 40% too small. After placement the top's
cells took 43% of the corner region.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - L in a 5361.12 x 4494.42 um box
   * - setup WNS / TNS, slow corner
     - -0.27 / -7.92 ns
   * - hold, fast corner
     - +0.05 ns
   * - global route overflow before the tree
     - 8 tracks on 8 edges in the corner region
   * - pin-access trial (u_bank2, R270)
     - 860 nets, 0 violations

The worst path ran from the far bank's ``drn_valid`` through the near bank's
feedthrough into the AXI4 master's logic in one cycle. The top now registers
the incoming drain bus before its logic.

The pin-access check was seen to fail on a bad abstract (Metal3-only pins at
0.42 um pitch with the obstruction reaching the edge), which left 373
violations. The review's own case, Metal3-only pins at 0.84 um, routed clean.
