Bank partition closed again on the redesigned RTL
=================================================

The RTL of r12 adds a store fence for each interval, the CANCEL, the retired
intervals, the clear's re-read and two store slots to the bank. The first
layouts with twelve store slots and a hold margin of 0.16 ns came out at 54.7%
and 55% of the 1870 x 640 um outline, where the utilization target allows
54%. Four more store slots cost about 288 scan flip-flops (18,000 um2), and
the larger hold margin about 300 more buffers and delay cells. The outline is
locked, so the area had to come out of the design:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells (um2, without fill)
     - Utilization (own check)
     - Sign-off setup / hold (ns)
   * - r09, frozen RTL
     - 298,692
     - 51.4%
     - +0.691 / +0.029
   * - 12 slots, hold margin 0.16 ns
     - 340,215
     - 55.0%
     - not run
   * - 12 slots, hold margin 0.10 ns, setup margin 0.05 ns
     - 337,810
     - 54.7%
     - not run
   * - 10 slots, the held clear's 64-bit map kept
     - 330,155
     - 54.2%
     - +0.566 / +0.033
   * - 10 slots, held clear keeps its last set only, hold margin 0.13 ns
     - 325,805
     - 53.8%
     - +0.679 / +0.044

The last row is the layout that was signed off. A clear that gives its walk to
a drain now keeps only the last set it cleared, since its walk visits the sets
in rising order, instead of a copy of its map; that took 64 flip-flops out. The
hold margin went from 0.10 to 0.13 ns, which raised the fast-corner hold from
+0.033 to +0.044 ns at no cost in utilization.

Whole sign-off run, all checks, with the figures written to
``runs/signoff.csv``::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        2 of 2 items passed
   figures: ... setup_slack_ns=0.67851 hold_slack_ns=0.043659 ...
   SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Utilization 53.8%, IR drop 0.27%, power 23.6 mW (22.1 in r09), 11,133 cells at
synthesis. The worst hold is in the shift mode at the fast corner (+0.044 ns);
the functional mode keeps +0.105 ns there. The kit's extra DRC rules were not
run.

Mutants: 26 of 30 in the main draw and 80% of the control draw were caught,
which meets the bars. The survivors were:

- main draw: a bit of the lowest-set search stuck at 0, a set map's clock gate
  always open, the drain queue's count not reset, a park-marker compare with
  one constant bit inverted;
- control draw: the index SRAM enable stuck on, the retired term of a drain's
  start stuck at 0, the CANCEL decode stuck at 0, and a sweep's map wipe
  stuck on for one interval.

How each was settled, by a test or an argument, is in the table at the end of
this record.

.. list-table:: Survivors of the bank's mutant draw and how each was settled
   :header-rows: 1

   * - Mutant
     - Settled by
   * - drain queue count left unreset (main)
     - test: core_reset run, ``case_reset_queued_drain`` (hangs on the mutant)
   * - retired term of a drain's start stuck at 0 (control)
     - test: ordering run, ``case_number_behind_clear`` (the old interval's
       lines are written again)
   * - index SRAM enable stuck on (control)
     - argument: contents and every reader's sample are unchanged, because
       each user of the index data register samples it two cycles after its
       own read and an extra read only reloads it a cycle later
   * - lowest-set search bit, a set map's clock gate open, a sweep's map wipe
       stuck on (main, main, control)
     - argument: the walk visits every set it must plus sets with no entry of
       its interval, where it reads no line and writes an all-zero mask; only
       the timing of lines and reports changes, which the specification
       leaves free
   * - park-marker wipe compare with one constant bit inverted (main)
     - not settled: a test needs every set of a bank marked by two intervals
       in turn, which was not written
   * - CANCEL decode stuck at 0 (control)
     - not settled: the cancelled drain runs on, the write master drops its
       lines during the sweep and the tracker ignores its report; no sequence
       that shows it at the ports was found, and no proof was made

The arguments were worked by reading the RTL; no formal proof was run. The two
tests were seen to fail on hand-made copies of the mutants; the sign-off draw
was not replayed with them.
