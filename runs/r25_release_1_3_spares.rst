Release 1.3: the write QoS in the RTL, spare cells, and both levels closed again
================================================================================

Release 1.3 is a full-layer spin of both levels. The RTL is that of 0d8175f with
the write QoS of release 1.2 applied, the testbench the locked 1.2 testbench, and
both levels carry spare modules for metal-only ECOs (plan, Spare cells). The
figures of the working builds below come from the flow's own reports and from
``signoff run --only slack`` unless a full sign-off run is named. The release
run at the end gives the figures of the README.

Spare cells and the outline
---------------------------

The first bank with spares, still in release 1.1's 183 rows with its repair
margins, filled 54.1% of its core, over the 54% bar. Its spares took 5,429 um2,
but its hold buffers grew from 4,716 to 8,517 um2 and its repair buffers by about
3,700 um2, because the inserted modules moved the placement and the tree. Hold
buffers on scan inputs alone went from 233 to 453, a change that came back in a
build with gate spares only, so it is the flow's sensitivity to a changed
placement, not a cost of the spare flip-flops. Lowering the repair margins
(routed setup 1.0 ns, hold 0.11 ns) left 54.0%. ``make bank-outline`` then asked
for 186 rows. Three rows would take the top's bounding box to 24,315,357 um2, over
its cap, so the bank took two, 185 rows (1870 x 703.92 um), and the top's arms
followed it with the notch kept (``make top-outline`` accepts the notch within
its 1% tolerance). The top's box is 5325.60 x 4558.68 um, 24,277,706 um2.

.. list-table:: Bank builds (sign-off setup and hold, func and shift, slow and fast)
   :header-rows: 1

   * - Build
     - Utilization
     - Setup (ns)
     - Hold (ns)
     - Worst path, or what failed
   * - 183 rows, routed setup margin 1.2 ns, hold 0.13 ns
     - 54.1%
     - +0.882
     - +0.122
     - utilization over the bar
   * - margins 1.0 and 0.11 ns
     - 54.0%
     - -
     - -
     - utilization at the bar
   * - 185 rows
     - 53.2%
     - +0.792
     - +0.114
     - spare-only clock branch, input unit out of reach (review S4, S5)
   * - after the review: input unit modules, spread among flip-flops
     - 53.0%
     - -
     - -
     -
   * - spare flip-flops held by dont_touch
     - 53.5%
     - +0.628
     - +0.100
     - ``ft_req[32]``: repair split the feedthrough wire with an inv_1 and inv_2
   * - feedthrough wires held
     - 53.1%
     - +0.622
     - +0.100
     - line SRAM to ``u_drain.drn_data``, and the walk from
       ``u_in.drain_read_pointer``
   * - routed setup margin 1.2 ns again
     - 53.0%
     - -
     - -
     - the routed repair's rounds gave nothing
   * - every net held to 0.4 ns of slew in the routed repair
     - 53.3%
     - +0.633
     - +0.085
     - the walk path, about 40 gates over 500 um; not kept
   * - setup repair before routing with 0.75 ns in hand
     - 52.4%
     - +0.761
     - +0.105
     - ``u_in.drain_read_pointer`` into the walk, kept

The walk path's cells lie 57 um or more from any spare module, so no spare sits
in its rows. It spans the band from x = 961 to 440 um and back, and the
routed repair could no longer improve it, while the repair before routing,
which may still restructure and buffer, took it from +0.63 to +0.76 ns with a
smaller bank.

.. list-table:: Top builds (sign-off slack runs)
   :header-rows: 1

   * - Build
     - Corner region
     - Setup (ns)
     - Hold (ns)
     - Worst path, or what failed
   * - first spares, 1.1 outline
     - 53.1%
     - -
     - -
     - strip cells failed the legalizer's row check: FIRM cells took no row
       orientation
   * - deeper bank, notch kept, routed setup margin 0.5 ns
     - 53.1%
     - +0.354
     - +0.126
     - ``m_axi_wready`` into ``u_bypass.park_line``, which the flow kept at 0.5 ns
   * - routed setup margin 0.65 ns
     - 51.8%
     - -
     - -
     - the ``hclk`` module snapped beyond the edge keep-out into the corner
       channel and got two leaves of its own
   * - snap kept inside the edge keep-out
     - 53.6%
     - -
     - -
     - repair upsized a spare flip-flop (review S6)
   * - spare flip-flops held, with the new bank
     - 54.0%
     - +0.562
     - +0.134
     - corner region at the bar
   * - routed setup margin 0.6 ns
     - 53.8%
     - +0.560
     - +0.134
     -
   * - with the final bank
     - 52.6%
     - +0.479
     - +0.138
     - ``m_axi_awready`` into the write master's slot data, kept

The corner region moves by up to 2 points between builds of the same settings
with a new bank, the repair's buffers most of it, so the figures of the release
run are the ones that count.

Spares as built
---------------

.. list-table:: Spare check on the final layouts of the working build
   :header-rows: 1

   * - Level
     - Modules
     - Cells
     - Area
     - Farthest control register
     - Farthest reset net with room
     - Leaves of spares alone
   * - bank
     - 16
     - 368
     - 5,429 um2
     - 254.6 um (plan 300)
     - 140.0 um (plan 250)
     - 0 (plan 16)
   * - top
     - 23 and 9 strip
     - 592
     - 8,392 um2
     - 264.2 um (plan 300)
     - 73.0 um (plan 250)
     - 0 (plan 23)

The check is seen to fail on ``tests/cases/spares_broken.tcl`` (an untied input,
a missing inverter and a module moved to the die's corner),
``spares_resized.tcl``, ``spares_gated_clock.tcl`` and
``spares_scan_enable_tied.tcl``, each alone.

Trial metal-only change
-----------------------

``make metal-signoff metal-spares`` ran ``flow/stq_top/metal_trial.tcl`` on the
routed top. Every gate kind of the plan (AND2, OR2, XOR2, MUX2, buf_8, NAND2,
A21OI, NOR2, O21AI, A22OI, XNOR2 and two inverters) of the module beside the CSR
and the strip module's buf_2 in the corner channel pass ``u_csr.qos_normal[0]``
on to its three functional loads, with their other inputs tied so that the value
is kept, and one spare flip-flop samples the result. The module's other
flip-flop becomes a copy of a plain CSR counter bit beside it, with the same
data, reset and clock and half of its loads. The router rerouted the touched
nets incrementally with no violation left, and no cell was added, removed,
moved or resized.

The scratch configuration (``build/metal/stq_top_metal_trial.toml``, written from
the top's with ``[frozen]`` keeping the base layers, ports, pins and outline)
passed every check it ran, on the working build's top::

   PASS frozen, routing, antenna, drc, lvs, equiv, rtl, slack, electrical, clocks, crossings
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26
            router_violations=0 drc_violations=0 setup_slack_ns=0.478832 hold_slack_ns=0.137855
   spares used by the ECO: 16
   spare check: PASS

The copied register is ``u_csr.count[7][11]``, 58.6 um from the module, and the
gates' chain passes 14 spares. The first trial, before the review, drove only a
spare flip-flop's D and ran frozen, routing, antenna, drc and lvs alone (finding
S2), and the own spare check failed on its layout, since the used spares were no
longer tied. The trial timing equals the base top's, since the rewired paths have
several nanoseconds in hand.

Mutant survivors of the bank
----------------------------

The three survivors of the bank's draw without a directed case now have one in
``tests/cases/bank_survivors``, run by the bank's extra bench, and each fails
there on its mutant:

- 13, a flight term of the drain's line count: ``report_order.sv`` checks that
  every bank's done report of DRAIN(k) follows the edge that loads k's last line
  into ``drn_*``, and ``report_last_line.txt`` ends a drain with its last line in
  flight.
- 28, a stuck bit of the yield count, and 109, a retired term of the store
  queue's full flag: ``stall_free.sv`` requires the core port to take each of the
  requests after a pass in the cycle that it is offered, on ``yield_burst.txt``
  and ``yield_full_queue.txt``. The bounds are what the RTL achieves on these
  traces, so a change of store or drain timing may need them renewed.

The bank's full sign-off run then leaves 9, 16 and 92, which are settled as in
r20 and by the proof in ``tests/cases/proof_index_read_use``. The extra bench
does not count at a release, where the bank's draw stands at 26 of 30 by its
own bench.

Unchecked on the way
--------------------

- Two weaknesses were seen while the directed cases were written and are not
  mended: while seven or more stores wait, the drain keeps giving way to them
  with no limit (``yield_full_queue`` reads no line of interval 0 for 90
  requests), and with the simulator's random start states the set maps behind
  clock gates can keep random sets through the first reset, because the reset
  net starts low and the model's asynchronous reset never sees an edge. The
  sign-off runs start from all ones, where the maps are reset.
- Only the top's trial was run. A bank ECO runs the same stage on the bank's
  routed database and then only the top's GDS merge (plan, Metal-only ECO).

Release run
-----------

The first clone of the release run stopped when the machine's disk filled up:
synthesis of the top could not write its netlist and the bank's mutant, gate
simulation and drop runs failed with it. Old build folders were removed and
both the release run and CI were started again from fresh clones.

We cloned commit 18af89e into an empty folder beside the project, linked
``build/`` to an empty folder and ran ``make signoff`` with an empty HOME. Both
levels were rebuilt from the RTL, and their final DEFs equal those of the
working build, so the figures above stand::

   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures (bank): synth_cells=13192 die_area_um2=1.3163e+06 cell_area_um2=3.7409e+05
                   power_mw=22.666 setup_slack_ns=0.76095 hold_slack_ns=0.10483
   figures (top):  synth_cells=25156 die_area_um2=2.4278e+07 cell_area_um2=6.2522e+05
                   power_mw=122.59 setup_slack_ns=0.47894 hold_slack_ns=0.13786

CI (``.ci/run`` on a fresh clone of 18af89e with an empty HOME) passed its six
steps in 20.5 minutes on five CPUs shared with the release run.

Every own check of ``make signoff`` passed on that build: scan trace and shift
through the top's five chains (4584, 4572, 4588, 4561 and 67 flip-flops) and the
bank's four (826, 823, 826 and 822), each on one clock, the spare check of both
levels, the four-state reset runs, flat timing (func +0.449 / +0.048 ns, shift
+0.949 / +0.048 ns), clocks and utilization (bank 52.4%, corner region 52.6%),
the notch (0 shapes), TopMetal2 spacing (0 pairs under 5 um), the power-up traces
and the load latency during a walk. The run took 38.5 minutes.

``signoff run --release`` on each level of the same build, each with its own
``--out``::

   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on that build wrote the 24 views and the MANIFEST, and the top's
hand-off GDS equals the GDS that sign-off read.

.. list-table:: Release 1.3 against release 1.2 (release runs r24 and r25)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, bank and top (sign-off)
     - +0.742, +0.450 ns
     - +0.761, +0.479 ns
   * - hold, bank and top
     - +0.134, +0.140 ns
     - +0.105, +0.138 ns
   * - flat timing, func setup and hold
     - +0.473, +0.090 ns
     - +0.449, +0.048 ns
   * - utilization, bank and corner region
     - 53.2%, 53.9%
     - 52.4%, 52.6% with spares
   * - bank outline, top bounding box
     - 1870 x 696.36 um, 24,202,492 um2
     - 1870 x 703.92 um, 24,277,706 um2
   * - spare cells, bank and top
     - none
     - 368 (16 modules), 592 (23 and 9 strip modules)
   * - power, bank and top (sign-off)
     - 22.5, 121.8 mW
     - 22.7, 122.6 mW
   * - cells at synthesis, bank and top's own
     - 13,192, 25,109
     - 13,192, 25,156
