Top routing on the bank's views
===============================

With the routed bank's views the top's own placed area came to 0.450 mm2, so
the corner region was narrowed from the stand-in's 1550.88 um to 1314.32 x
680.4 um, 50.3% after placement. The outline's bounding box is 5124.48 x
4494.42 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Corner utilization
   * - placed
     - +0.64
     - 0
     - +0.06 (ideal clocks)
     - -
     - 50.3%
   * - after the tree
     - +0.23
     - 0
     - +0.15
     - -
     - 52.7%
   * - global route
     - +0.42
     - 0
     - +0.13
     - 1 track (Metal3)
     - 54.0%
   * - detailed route
     - +0.82
     - 0
     - +0.04
     - 0 violations
     - 54.0%
   * - sign-off
     - -0.160
     - -1.355
     - -0.049 (removal, shift)
     - -
     - -

Sign-off's extraction reads about 1 ns worse than the flow's on the worst
path. That path runs from the request port's address register through the
compare with all 24 bypass entries and the youngest-first byte merge in one
cycle. The merge is needed only at n+8, so the match vector is to be
registered at n+1 and merged a cycle later; this is an RTL change, not a
budget question.

The shift-mode removal miss is on ``rst_n`` into the core reset synchronizer.
The flow's own mode bounds ``rst_n`` by a maximum delay only, so hold repair
never saw the removal check.

The earlier runs of the pin-access trial on the bank's first views failed on
50 and then 100 supply shorts, where the top's south-edge TopMetal1 stubs met
the R0 banks' straps, because the bank's supply pins started above its
obstruction edge. Bank views with the pins brought to the outline routed all
860 interface nets of u_bank2 (R270) with no violation.

Not run on this layout: bench, power, IR, DRC, LVS and equivalence at the top.
