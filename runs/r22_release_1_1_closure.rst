Release 1.1 layouts: outlines, closure and sign-off
===================================================

The RTL of r21 (commit 74680f3) was taken through both flows in outlines
derived from its own placed area. Each level was then judged with ``signoff
run --only slack,electrical`` after every layout change, and the last layouts
with a whole sign-off run of each level, written to ``runs/signoff.csv`` with
``--record``. The release run from a clean clone follows at the end.

Outlines
--------

The bank keeps the 1870 um length of its SRAM row and deepens. ``make
bank-outline`` takes the placed standard-cell area, grows it by release 1.0's
factor from placement to the final layout (x1.0647) and adds the SRAMs at 52%.
The first 1.1 placement asked for 185 rows (703.92 um) and a trial in that
outline for 183 (696.36 um). The last placement in 183 rows asks for 185 again,
so the derived depth moves by two rows from one placement to the next, and the
check now lets the settings stand within two rows. The top's L follows from the
bank's abstract and the top's placed corner region in the same way (``make
top-outline``), and its check lets the notch stand within 1% of the corner
region's width.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
     - Cap
   * - bank
     - 1870 x 640 um, 53.7% of the core
     - 1870 x 696.36 um (1,302,190 um2), 53.0% of the core
     - 1,346,400 um2
   * - top bounding box
     - 5124.48 x 4494.42 um (23.03 mm2)
     - 5317.92 x 4551.12 um (24.20 mm2)
     - 24.30 mm2
   * - corner region
     - 1314.32 x 680.4 um, 53.2%
     - 1507.76 x 737.10 um, 52.3%
     - -
   * - core pair's notch
     - 4443.84 x 3814.02 um
     - 4581.12 x 3814.02 um
     - -

The top's own logic places about 545,000 um2 in the corner region. With release
1.0's notch the region would be 1370.48 x 737.10 um and take about 498,000 um2
of placed cells at 52% after layout, so the notch widens by 137.28 um.

Bank closure
------------

The tables of this section and the next come from the working build, whose
stages were redone one at a time. The release run below rebuilt both levels from
a clean clone and gives other figures, which the README and the record hold.

.. list-table:: Bank at sign-off (functional mode, slow setup, fast hold)
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - first 1.1 layout, setup repair margin 0.05 ns
     - +0.500
     - +0.039 (shift mode, ``rst_n`` removal)
     - line SRAM to ``u_drain.drn_data`` through the select
   * - drain output register held in the SRAM strip
     - +0.209
     - -
     - the select's gates placed away from both, 79 fF on an a22oi_1
   * - strip rule as before, margin 0.35 ns, removal check in the flow
     - +0.495
     - +0.087
     - line SRAM to ``drn_data``
   * - line SRAMs lead by 0.65 ns, margin 0.55 ns
     - +0.618
     - +0.097
     - line SRAM to ``drn_data``
   * - line SRAMs lead by 0.8 ns
     - +0.555
     - +0.094
     - line SRAM to ``drn_data``, not kept

The drain's output register takes a line from the SRAM or from the skid
register, so the SRAM's 5.6 ns clock-to-output now meets two logic cells and a
wire of up to 1.3 mm to the port registers at the east end. Moving the register
next to its SRAM made the path worse, because the select's gates then sat
between the SRAM, the register and the select's driver. A larger clock lead for
the line SRAMs, whose inputs keep about 1 ns, and more setup repair took the
path to +0.618 ns, short of the +0.679 ns that release 1.0 kept; 0.8 ns of lead
came out worse. The shortfall stands in ``signoff/pending`` under ``margins``.
The hold miss at the synchronizer was the shift mode's removal check from
``rst_n``, which the flow's constraints did not time; the flow now times it as
the shift mode does.

The bank's sign-off run with ``--record`` (commit b40d865)::

   SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=13192 die_area_um2=1.3022e+06 core_area_um2=1.2933e+06 cell_area_um2=3.7173e+05
            power_mw=22.372 period_ns=7.518 setup_slack_ns=0.61782 hold_slack_ns=0.097066

Top closure
-----------

.. list-table:: Top at sign-off (functional mode)
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - repair on the routed design with 0.3 and 0.05 ns in hand
     - +0.084
     - +0.103 (``core_req_data`` into the port register)
     - bypass load merge, a nand4_1 into 97 fF at 1.7 ns of slew
   * - 0.5 and 0.1 ns in hand
     - +0.076
     - +0.141
     - the same path, untouched
   * - and every net held to 0.75 ns of slew in that repair
     - +0.372
     - +0.140
     - ``m_axi_awready`` into the write master's grant turn

The flow's extraction read the bypass path as met with room, so the slack
repair did not touch it. Holding the slew in the routed repair resized its weak
drivers. The corner region ends at 53.0% of its area (own check).

The top's sign-off run with ``--record`` (commit e87cf8d), after the bank's::

   SIGNOFF PASS stq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=25086 die_area_um2=2.4202e+07 cell_area_um2=6.1874e+05 power_mw=121.36
            setup_slack_ns=0.3721 hold_slack_ns=0.13994 load_latency_spread_cycles=0

A first whole run of the top failed on ``ir``, because the supply feed points of
the sign-off configuration lay on release 1.0's east edge. They are now printed
from the routed top by ``flow/stq_top/supply_points.tcl``. That configuration also
runs the case in which a CANCEL clears another interval's owed drain report as
an extra bench, so the top's mutant run catches mutant 103.

Release run
-----------

We cloned main into an empty folder beside the project, linked ``build/`` to an
empty folder and ran ``make signoff`` with an empty HOME. The first clone
(commit 27045ce) did not reproduce the working build. The working bank had kept
a floorplan and global route repaired with older setup margins, because those
stages did not count the clock tree's settings section, where the margins
stand; ``tools/bank.mk`` now counts it there. From scratch the bank gave +0.574
ns of setup, and the top, built on that bank, failed two checks::

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst hclk 9 (at most 8)
   FAIL  slack        47 of 48 items passed
           fail setup/shift/slow_1p08V_125C: -0.20861 ns (at least 0), rst_n to
           u_ahb_slave.u_core_reset_sync.first$_DFF_PN0_/D

The tree builder had hung nine leaf buffers of ``hclk`` on its port, and the
top's tree had grown to 3.9 ns, so the shift mode's crossing from ``rst_n`` into
the AHB-Lite front end's core-reset synchronizer, whose 7.5 ns bound counts from
the mean clock arrival, ran 0.21 ns over. The top's tree hook now splits a clock
port with more than eight loads over two buffers, and in shift mode the tester
drives ``rst_n`` within 2.5 ns instead of 3 ns. A false path on that data pin,
tried first, left the crossing without a bound and failed ``constrained``.

The third clone (commit b607c2f) passed every check of both levels but the
top's ``record``, whose figures came from the working build::

   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       18 of 20 items passed
           fail setup_slack_ns: 0.020465, recorded as 0.3721 (within 0.15)
           fail wire_length_um: 3.0166e+06, recorded as 2.9534e+06 (within 5.91e+04)
   SIGNOFF FAIL stq_top (not signed off): 30 passed; failed: record

The record of both levels was then renewed from that build with ``--record`` on
the checks that give the recorded figures, and ``signoff run --release`` was run
on each level of the same build::

   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on that build wrote the 24 views and the MANIFEST, with both GDS
merges skipped, so the hand-off GDS files are the ones sign-off read. The own
checks of ``make signoff`` all passed, among them scan shift through the five
chains of the top and four of the bank, the four-state reset runs, flat timing,
clocks, utilization, the notch, TopMetal2 spacing, the power-up traces and the
load latency during a walk.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Release 1.1 (r22)
   * - setup, bank and top (sign-off)
     - +0.679, +0.171 ns
     - +0.574, +0.020 ns
   * - hold, bank and top
     - +0.044, +0.133 ns
     - +0.095, +0.139 ns
   * - flat timing, functional mode (setup, fast hold)
     - +0.162, +0.037 ns
     - +0.072, +0.095 ns
   * - flat timing, shift mode
     - +0.387, +0.037 ns
     - +0.364, +0.109 ns
   * - utilization, bank core and corner region (own check)
     - 53.7%, 53.2%
     - 53.0%, 52.3%
   * - static IR drop, bank and top
     - 0.27%, 0.38%
     - 0.14%, 0.41%
   * - cells at synthesis, bank and top's own
     - 11,133, 18,700
     - 13,192, 24,903
   * - power in the workload, bank and top
     - 23.6, 119.3 mW
     - 22.5, 121.6 mW
   * - scan chains
     - 16,908 flip-flops in five chains at the top
     - 18,180 in five chains at the top (4520, 4544, 4536, 4514, 66); 3,265 in four chains of each bank
   * - TopMetal2 pairs under 5 um, shapes in the notch
     - 0, 0
     - 0, 0

The top's setup margin fell from the working build's +0.372 ns to +0.020 ns. Its
worst path now runs from ``m_axi_awready`` through about twenty logic levels of
the write master's issue, slot refill and overflow reservation into its grant
turn, logic that is new in 1.1. With the bank's +0.574 ns and flat timing's
+0.072 ns it stands in ``signoff/pending`` under ``margins``.

Not run
-------

The kit's extra DRC rules are left out at both levels, as in release 1.0.
