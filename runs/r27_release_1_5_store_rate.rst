Release 1.5: stores at one request per cycle, and both levels laid out again
==========================================================================

Release 1.5 raises a bank's store throughput so that a request in every cycle, spread
over the banks, is taken at 99.9% or more with any share of stores, and lays both levels
out anew in the outline of release 1.4. RTL figures come from Verilator runs of the
request-rate testbench (``tests/cases/request_rate``, ``make -f tools/checks.mk
check-rate``), of the store-mix traces (``check-mix``) and of the workload (``make
throughput``). Layout figures come from ``signoff run`` unless the flow's own report is
named.

The fault
---------

Release 1.4 measured the rate of store-heavy traffic with the store-mix traces of the
testbench, whose replay waits at every second close until its queue is empty. That
leaves a cycle or two with no request in every 2,048 or so, and the rate counted only
cycles with a request, so 99.92 to 99.96% at 100% stores was no measurement of one
request per cycle. The request-rate testbench offers a request in every cycle from the
first of a seed to its last, with the checker passing each interval 0 to 2 cycles after
its close and the AXI4 slave always ready. On the release 1.4 RTL (``check-rate`` with
``CHECK_RTL`` at 0ceccc6, seeds 1 to 9)::

    request rate, 80% stores, seeds 1 to 9: 99.978% to 100.000%, worst drain 1.25 cycles/line, 0 of 9 seeds miss
    request rate, 100% stores, seeds 1 to 9: 99.890% to 99.951%, worst drain 1.43 cycles/line, 3 of 9 seeds miss
    request rate, 60% stores, same lines, seeds 1 to 9: 99.124% to 99.451%, worst drain 1.70 cycles/line, 9 of 9 seeds miss
    request rate, 80% stores, same lines, seeds 1 to 9: 93.777% to 94.260%, worst drain 1.75 cycles/line, 9 of 9 seeds miss
    request rate, 100% stores, same lines, seeds 1 to 9: 90.101% to 90.429%, worst drain 1.74 cycles/line, 9 of 9 seeds miss

Over seeds 1 to 40 at 100% stores, seeds 1, 2, 8, 11, 15 and 39 were under 99.9%. With
``+same_lines`` every interval rewrites the 256 lines of the one before, which a control
loop that updates its state in every checkpoint interval does. A cycle accounting bound
into a scratch build showed ``entries_ok`` of the bypass low in every stalled cycle but
two (credits), with the bank queues far from full. A bank started a store only every
other cycle, because a store waited while the one ahead of it waited for its index data,
and the oldest pending store did its line work alone: an allocation without an older
version took a fill cycle and a write, a seeded one a read, a wait, a fill and a write,
and each allocation's index write followed in a cycle of its own. In the same-lines
workload bank 0 had a pending store at the head of its table in 46% of cycles.

Changes
-------

Each step was judged on the store-mix traces at 100% stores, seeds 1 to 8 (they keep
their idle cycles, so they read a little high), and on the same traces with every
interval on the same lines (a scratch generator).

.. list-table:: RTL steps (100% stores)
   :header-rows: 1

   * - Step
     - Store-mix traces (%)
     - Same lines (%)
     - Drain (cycles a line)
   * - release 1.4
     - 99.90 to 99.96
     - 89.90 to 90.65
     - 1.41 to 1.44, 1.72
   * - an allocation with no older version is one row write
     - 99.97 to 100.00 (seeds 1 to 16)
     - 89.90 to 90.65
     - 1.14 to 1.16
   * - a store read in every free index cycle, the deciding store's outcome passed on
     - 99.99 to 100.00
     - 89.92 to 90.68
     - 1.09 to 1.10, 1.71
   * - the seeded row written as its older version arrives, the index entry with the
       row
     - 99.99 to 100.00
     - 99.87 to 99.98
     - 1.04, 1.39
   * - the next store's older version read ahead
     - 99.99 to 100.00
     - 99.99 to 100.00
     - 1.04, 1.23

The design review of the change (P1 to P3 in the design review) found the stated goal
missed with two stores to a line: ``+mix=100 +per_line=2 +same_lines`` gave 99.854% on
its worst seed and 7 of 16 seeds under 99.9%. The drains that start with each interval
claimed both ports for eight cycles while the seeded stores waited, and the store pressure
at eleven live entries came too late. We compared the pressure levels:

.. list-table:: Store pressure level (request-rate bench, 16 seeds; workload, 9 seeds)
   :header-rows: 1

   * - Level
     - 100%, 2 a line, same lines (%)
     - 100%, 4 a line (%)
     - Workload drain, seeds 1 to 9
   * - 11
     - 99.854 to 99.927, 7 seeds miss
     - 99.988 to 100.000
     - 1.62 1.74 1.56 1.61 1.64 1.57 1.58 1.63 1.67
   * - 10, kept
     - 99.951 to 100.000
     - 99.996 to 100.000
     - 1.59 1.67 1.56 1.51 1.67 1.65 1.57 1.75 1.60
   * - 9
     - 99.976 to 100.000
     - 99.996 to 100.000
     - 1.62 1.69 1.64 1.76 1.57 1.61 1.93 1.58 1.65

The review also found a function in the drain that read module signals it was not
given, which a strict simulator may not re-evaluate, and the expressions are now written
out where they are used.

The pipeline model follows the new store side (see the plan, Protocol models). Each new
guard fails when set to false, and its counterexample is a case of the top's extra bench.

Tests
-----

The request-rate testbench runs in the top's extra bench, one run per mix with nine
seeds each and two runs of 100% stores on the same lines, with four and two stores a
line. A run fails on any seed under 99.9%, over 2.0 cycles a line, with a load latency
other than 8 or a parked store, and its own checks of every answer and write are those
of its README. On the release 1.4 RTL the 100% run fails on seeds 1, 2 and 8, and both
same-lines runs on every seed (81.1 to 81.6% with two stores a line). On the release 1.5
RTL, seeds 1 to 16 (``check-rate``):

.. list-table::
   :header-rows: 1

   * - Workload
     - 80% stores (%)
     - 100% stores (%)
     - Worst drain at 100%
   * - new lines
     - 99.996 to 100.000
     - 99.996 to 100.000
     - 1.06
   * - same lines
     - 99.996 to 100.000
     - 99.992 to 100.000
     - 1.33
   * - new lines, 2 a line
     - 99.967 to 100.000
     - 99.951 to 100.000
     - 1.14
   * - same lines, 2 a line
     - 99.980 to 100.000
     - 99.951 to 100.000
     - 1.49

40% and 60% give 100.000% on every seed. The workload (``make throughput``) gives 100.0%
on each of nine seeds and 1.51 to 1.75 cycles a line (release 1.4: 1.71 to 1.90), and the
store-mix traces 99.99 to 100.00% at 1.04 to 1.05 cycles a line.

The first mutant run on the top caught 25 of 30. Three new survivors lay in the new
logic (the compare of the passed-on way, the read-ahead's row compare, and a retired way
counted free) and one in the bypass (a parked entry of a swept interval kept live). The
directed cases of ``tests/cases/store_side`` catch three of them: a store right after
its line's allocation, a store whose older version is the row being written, and twenty
parked stores of a failed interval. The fourth, a retired way never counted free, only
makes a store park where it could have taken that way before its clear, which the
interface leaves free, and no port shows it. The final draw is 26 of 30 at the top
(control 17 of 20) and the bank's 28 of 30 (control 19 of 20); the bank's new survivor,
the next store's valid bit stuck at 0 in the read-ahead, only costs line cycles.

The bank's spare check failed on the first layout: the tree builder gave one spare
flip-flop a branch of its own, three buffers deep. A step after the tree
(``flow/spares/clock_join.tcl``) now moves the flip-flops of such a branch to the nearest
leaf of the free-running ``clk`` tree with room, in the clock's own polarity, and removes
the buffers left without a load. Its first version took a gated leaf, which the spare
check also failed.

Layout
------

Both levels were laid out from the RTL in release 1.4's outline. The bank synthesizes to
13,482 cells (1.4: 13,229), 82 of them the second set of probe registers and the
registers of the passed-on outcome and the read ahead.

.. list-table:: Builds (sign-off setup and hold, func and shift, slow and fast)
   :header-rows: 1

   * - Build
     - Utilization (own check)
     - Setup (ns)
     - Hold (ns)
     - What failed
   * - bank, first RTL (pressure at 11)
     - 53.5%
     - +0.796
     - +0.096
     - record only
   * - top on that bank
     - -
     - +0.472
     - +0.137
     - mutants 25 of 30 (above)
   * - bank, final RTL
     - 53.5%
     - +0.806
     - +0.104
     - spare check: a branch for one spare flip-flop
   * - bank, spare branches joined (first version)
     - -
     - -
     - -
     - spare check: the flip-flop on a gated leaf
   * - bank, final
     - 53.9%
     - +0.821
     - +0.093
     -
   * - top, final
     - 52.7% (corner region)
     - +0.498
     - +0.135
     -

The bank's cell area rose from 388,082 to 393,030 um2 between the last two bank builds,
which differ only in the three clock buffers removed and one flip-flop moved, most of it in
repair. ``make bank-outline`` on the final bank asks for 189 rows (1870 x 719.04 um) at
52%, four more than the 185 of the settings, and ``make top-outline`` for a corner region
of 1521.20 um and a box of 24,303,964 um2, over the cap of 24.3 mm2. The outline stays as
it is: the bank's final utilization of 53.9% is within the 54% that the target allows,
and a taller bank would take the box over its cap.

The new store paths do not bind. The bank's worst setup paths are the request
feedthroughs (``ft_req_i[13]`` to ``ft_req_o[13]``, +0.821 ns) and then the line SRAM's
read into the drain output register (+0.859 ns), and flat timing's worst setup path runs
from the tracker's sweep mask into the write master's slot data (+0.496 ns).

Release run
-----------

``make signoff`` from a clean clone of 323277b, with an empty HOME and an empty build
folder, ran the bank's and the top's flows and sign-off and the own checks in 25.7
minutes. Both final DEFs equal those of the working build, so every layout figure above
is the release run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r26)
     - Release 1.5
   * - bank setup, hold (ns)
     - +0.648, +0.093
     - +0.821, +0.093
   * - top setup, hold (ns)
     - +0.580, +0.143
     - +0.498, +0.135
   * - flat func setup, hold (ns)
     - +0.541, +0.035
     - +0.496, +0.101
   * - bank utilization, corner region
     - 52.8%, 53.0%
     - 53.9%, 52.7%
   * - static IR drop, bank and top
     - 0.27%, 0.40%
     - 0.25%, 0.43%
   * - power, bank and top (mW)
     - 23.40, 125.72
     - 24.80, 131.34
   * - synthesized cells, bank and top's own
     - 13,229, 25,118
     - 13,482, 25,274
   * - mutants, bank with its extra bench and top
     - 28 of 30, 27 of 30
     - 27 of 30, 26 of 30
   * - scan chains, top (bank)
     - 4570 4596 4604 4550 67 (824 830 828 824)
     - 4650 4659 4697 4642 67 (844 846 852 846)

Verdicts: bank SIGNOFF PASS (30 checks) and top SIGNOFF PASS (31) in ``make signoff``, and
every own check passing (scan shift, the spare check, the four-state reset, flat timing,
clocks and utilization, no shape in the notch, no TopMetal2 pair under 5 um, the power-up
traces and the probe latency). ``make handoff`` wrote its 24 views and the MANIFEST. CI on
a fresh clone of 323277b: 6 passed, 0 failed in 14.8 minutes, beside the release run.

``signoff run --release`` (each level with its own folder) fails the mutant bar at both
levels: at a release only the locked testbench counts, and it catches 25 of 30 at each
(the bar is 26). Every other check passes at the bank, and at the top every other check
but ``levels``, which reads the bank's failed release run. The bank's release survivors
are 9 and 16 as in 1.4, 13 and 25, which its extra bench catches, and the new 20, which
only turns the read ahead off. The top's are 4, 8 and 15 as in 1.4, 2 (a retired way never
counted free, above) and 5, which ``store_side/swept_parked_entry`` catches; its control
draw keeps 14 of 20, the bar, with the new 98 and 106 caught only by the store-side
cases. Release 1.4 passed the same bars with 26 of 30 at each level.

Not run: the outline derivations were run but not met (above); a metal-only change on
this layout.
