Top rebuilt on the final RTL
============================

The top was rebuilt on the RTL of the command queues and on the r09 bank
views. Sign-off then missed setup at the slow corner on three endpoints, by
-0.154 ns, from the AXI4 master's parked-interval register through the
bypass's choice of the oldest parked store into its data register. One
``sg13g2_nor3_1`` on that path drove 74 fF of wire that the global router had
priced lower, and a slew of 1.45 ns cost 1.24 ns.

.. list-table::
   :header-rows: 1

   * - Change
     - Routed, the repair's own extraction
     - Sign-off setup (func, slow)
   * - none
     - -
     - -0.154 ns, 3 endpoints
   * - repair on the routed design, 0.2 ns in hand
     - -0.316 ns, "out of reach"
     - -
   * - parked-store choice split over two cycles (RTL)
     - +0.233 ns after the repair
     - -0.065 ns, 1 endpoint
   * - repair with 0.4 ns in hand
     - +0.405 ns
     - +0.184 ns

The repair extracts with the kit's rules at nominal capacitance while
sign-off's slow corner takes 1.12 times that, which is why 0.4 ns is kept in
hand.

The shift mode had missed setup by 0.100 ns on ``rst_n`` into the AHB-Lite
front end's core-reset synchronizer (r07). A 40 ns crossing bound in shift
cleared it, but sign-off's sdc check held that bound to the locked 7.5 ns, so
the bound went back to 7.5 ns. On the repaired layout the path meets it with
+0.408 ns.

The first whole run on this layout failed DRC on one rule: 66 NW.b1 markers
(p-well narrower than 1.8 um between n-wells of different nets) along the west
edge of ``u_bank1``, where the top's rows ran up to the bank. The n-wells of
the bank's edge cells reach 0.24 um beyond its outline, so rows stopped 2 um
short still left 1.68 um and the same 66 markers. The top's rows now stop 3 um
short of every bank, which leaves about 2.8 um.

A DRC run on an earlier layout, made before the bank's own run had passed, had
also read the kit's SRAMs inside the bank instances and reported 17,408 of
their own Metal1 pin shapes off the 5 nm grid. Once the bank's run passed,
sign-off kept each bank as a black box checked at its own level, and those
markers went away. The top is therefore signed off after the bank.

The whole run of that first layout passed every other check but the goals:
timing in both modes and corners, LVS, the levels check, power (113 mW on VDD)
and IR drop (0.35% on VDD), and the mutant bars. The three mutants of the
all-modules draw that survive are a counter bit that needs 2^25 events, a
parked entry left live after its write, and a park-marker set compare in one
bank; the last two need better tests.

The last whole run, on the layout with the rows 3 um short, says SIGNOFF OPEN:
every check passes but the goals.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: stq_bank (passed in .../stq_bank/report.json)
   PASS  lvs          10 of 10 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        2 of 4 items passed
           fail bench_request_rate_pct: 99.2 (at least 99.9)
           fail bench_drain_cycles_per_line: 2.51 (at most 2)
   SIGNOFF OPEN stq_top (not signed off): 29 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func / shift, slow corner
     - +0.380 / +0.349 ns
   * - hold, fast corner
     - +0.134 ns
   * - static IR drop, VDD
     - 0.36%
   * - power, workload
     - 112.8 mW (88.3 mW of it in the banks)
   * - corner region utilization (own check)
     - 53.5%
   * - flat timing, func setup / hold fast (own check)
     - +0.377 / +0.029 ns

The own checks passed on this layout: scan shift through all five top chains
and four bank chains, the four-state reset run on RTL and netlists, flat timing
in both modes, clocks and utilization, no shape in the notch and no TopMetal2
pair under 5 um.
