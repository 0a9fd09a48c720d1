Drain hand-over and line hand-shake, measured and not kept
==========================================================

After r12 the drain figure stood at 2.21 cycles a line over the nine workload
seeds (2.20 on seed 1, the sign-off run). Two parts of it looked like control
latency at the top rather than work in the banks, so we tried to take them out
before accepting the miss. Each step was a change to a scratch copy of the RTL
at commit 65d799f, run with ``make throughput`` on seeds 1 to 9 (Verilator,
cycle accounting bound in). None was committed.

- Line hand-shake (A). The write master took a bank's drain bus only every
  other cycle, so a line that reached the bus one cycle late waited one more.
  In A, ``drn_ready`` stays high after a cycle in which the bank had no line on
  its bus, and falls only after a line was taken.
- Early done report and quick finish (B, on top of A). A bank reported a
  drain done one cycle after its last line reached the output register, and
  the write master registered the tracker's report again, so four cycles
  passed from the last write of one interval to the first of the next (seed 1,
  interval 5: last line issued at cycle 295, first line of the next at 299).
  In B the bank reports done in the cycle after its last line read, the write
  master takes the tracker's report as it comes, and an interval without
  parked stores ends in the cycle that issues its last line.
- B without the same-cycle end (C), to see what that part alone was worth,
  since it puts the AXI4 ready inputs in front of the tracker's state.

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 9
     - r12 (kept RTL)
     - A
     - B
     - C
   * - drain figure, seed 1
     - 2.20
     - 2.17
     - 2.20
     - 2.20
   * - drain figure, mean and worst
     - 2.21, 2.31
     - 2.14, 2.22
     - 2.17, 2.27
     - 2.18, 2.27
   * - request rate (%), mean and worst
     - 99.9, 99.6
     - 100.0, 99.7
     - 100.0, 99.8
     - 99.9, 99.5
   * - start-up behind the older interval (per line)
     - 0.192
     - 0.188
     - 0.097
     - 0.098
   * - own start-up (per line)
     - 0.241
     - 0.245
     - 0.288
     - 0.294
   * - gap, no line at the top (per line)
     - 0.294
     - 0.321
     - 0.362
     - 0.367
   * - gap, line on a bus not yet taken (per line)
     - 0.485
     - 0.393
     - 0.421
     - 0.417

A took 0.09 cycles a line off the bus gap and gave back a third of it
elsewhere. B halved the hand-over behind the older interval, as intended, but
the next interval's lines were not there to be written any sooner: the cycles
moved into its own start-up and into gaps with no line at the top, and the sum
did not fall. The two changes pace the write master, and the write master is
not what paces the drain.

What paces it is the supply of lines from the banks. A cycle trace of seed 1
(cycles 340 to 390, interval 7 of 12 lines) shows it plainly. Bank 2 held
seven of the lines, each in a different set. Its DRAIN waited until cycle 363
for the interval's own stores to be written, while its walk ran the clears of
the two intervals before, and it then sent a line every two to two and a half
cycles, which is the walk's rate with chained index reads. The other banks had
sent their five lines by cycle 351. Nothing was written from cycle 352 to
367, and bank 2's seven lines then took 16 cycles. Over the nine seeds the
walk of each bank is busy 33% of the time on drains and 36% on clears, and the
busiest bank's walk 70 to 80%.

Closing the goal needs a bank that supplies a line a cycle for the tail of an
interval: a walk faster than two cycles a set or a second walk beside it, and
clears taken off the walk (for example a wider interval number in the index
ways, so that retired entries need no clear before their number comes round
again). Each is a redesign of the bank's walk or index format, with its models
and review, and each adds area to a bank at 53.8% of its outline (run r13)
against the 54% that the utilization target allows. We kept the RTL of commit
65d799f, and the drain goal stays open with its best figure.

Not run: the variants were judged on the workload run alone. Their other
runs, the protocol models and synthesis were not run, so they carry no claim
beyond the figures above.
