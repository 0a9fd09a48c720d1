Line supply of the released RTL, bank by bank
=============================================

The drain figure of the released RTL misses its goal on every workload seed,
and runs r12 and r15 traced the miss to the banks' line supply without
measuring it inside the banks. We extended the cycle accounting of
``make throughput`` so that it follows each bank through each interval's
drain, and ran it on commit 70e8ad5, whose RTL equals that of commit 65d799f
(release 1.0). The command was ``make throughput`` with its defaults:
Verilator, seeds 1 to 9, CPUs 12 to 14. The RTL did not change, so the request
rate and drain figure of every seed equal those of r12.

What the accounting adds
------------------------

For every drained interval and every bank the workload log now gives:

- the bank's lines of the interval, and the cycles from the drain start (the
  release, as the drain figure counts it) to the walk's start on this drain,
  to the first line on the bank's drain bus and to the last
- the walk's cycles by user over the drain figure's cycles (this drain, this
  drain with its line not yet taken, another interval's drain, ports left to
  the stores, clears, sweeps, idle while a DRAIN waits for its interval's
  stores, and idle)
- the same split for the cycles before the bank's first line, with the cycles
  in which the DRAIN waited for its stores and those in which it could have
  started
- the pace from the first line to the last (the line read and the next cycle,
  which are the walk's least of two cycles a line, then line not yet taken,
  ports left to the stores, a load's slot, and the next set's index read and
  data)
- index and line port use by load slot, store, walk and free, read at the
  enable and write enable of the SRAM wrappers
- store-credit stalls of the core port, charged to the bank without a credit

A load's slot is taken from the load at the bank's request pins, one cycle
later on the index port and three cycles later on the line port. Every other
reference into a bank stands in the accounting's bank probe section. Two new
checks fail the run. ``supply_probe`` compares the load slots and the walk's
accesses with the wrapper pins, and each new line on a drain bus with a walk
line read two cycles before. ``supply_lines`` asks that the banks' lines of
each interval add up to its bank writes. The summary script checks that every
count adds up to the cycles that it covers.

Figures by seed
---------------

An interval lies mostly in one bank when its busiest bank holds over half of
its bank lines. At one line every two cycles that bank then needs more cycles
than the write port needs for the whole interval.

.. list-table::
   :header-rows: 1

   * - Seed
     - Request rate (%)
     - Drain (cycles per line)
     - Intervals mostly in one bank
     - Their drain (cycles per line)
     - Drain of the others
     - Credit stalls (bank)
   * - 1
     - 100.0
     - 2.20
     - 11 of 86
     - 3.28
     - 2.07
     - 0
   * - 2
     - 100.0
     - 2.17
     - 12 of 89
     - 2.82
     - 2.09
     - 0
   * - 3
     - 99.6
     - 2.19
     - 7 of 84
     - 3.52
     - 2.06
     - 10 (1)
   * - 4
     - 100.0
     - 2.20
     - 10 of 88
     - 3.73
     - 2.06
     - 0
   * - 5
     - 100.0
     - 2.24
     - 15 of 91
     - 3.65
     - 2.02
     - 0
   * - 6
     - 99.7
     - 2.23
     - 5 of 81
     - 2.79
     - 2.20
     - 5 (1), 2 (3)
   * - 7
     - 99.8
     - 2.12
     - 13 of 89
     - 2.80
     - 2.03
     - 5 (1)
   * - 8
     - 100.0
     - 2.24
     - 6 of 84
     - 3.40
     - 2.17
     - 0
   * - 9
     - 99.7
     - 2.31
     - 11 of 87
     - 3.07
     - 2.24
     - 7 (1)
   * - all
     - 99.9 (mean)
     - 2.21 (pooled)
     - 90 of 779
     - 3.24
     - 2.11
     - 27 (1), 2 (3)

Where the drain's cycles go
---------------------------

The table pools all seeds and gives means per interval, taken in each
interval's busiest bank.

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 9
     - Mostly in one bank (90)
     - Spread (689)
   * - lines of the interval, and in its busiest bank
     - 9.0, 5.4
     - 11.6, 4.5
   * - drain cycles, release to last write
     - 29.3
     - 24.5
   * - first line, last line, last write after release
     - 12.0, 25.9, 28.3
     - 7.8, 18.8, 23.5
   * - cycles before the first line
     - 13.4
     - 9.0
   * - of these, walk starting this drain
     - 3.4
     - 3.1
   * - of these, walk on clears
     - 7.3
     - 4.4
   * - of these, walk idle
     - 2.4
     - 1.4
   * - of the cycles before the first line with the walk not yet on this
       drain, those with the DRAIN waiting for its stores and those with the
       DRAIN able to start
     - 8.5, 1.2
     - 4.6, 1.0
   * - cycles per line after the first
     - 3.18
     - 3.15
   * - of these, line read and the cycle after it
     - 2.00
     - 2.00
   * - of these, line on the bus not yet taken
     - 0.63
     - 0.71
   * - of these, next set's index read and data
     - 0.40
     - 0.35
   * - of these, load slots and stores
     - 0.14
     - 0.08
   * - index port free in the drain cycles (%)
     - 18.6
     - 25.8

Cycles before the first line are counted from the release and are zero when
the line came earlier, which happened for 11 of the 90 intervals and 94 of the
689. The walk rows of that part do not add up exactly because of the ports left
to the stores (0.3 and 0.2 cycles).

- The 90 intervals that lie mostly in one bank are 12% of the intervals and
  take 1008 of the 1857 drain cycles above 2.0 a line. The other 689 run at
  2.11 a line, so they miss the goal too.
- In both kinds of interval the busiest bank sends its lines 3.2 cycles apart,
  not 2. The read and the cycle after it take 2.0. The line then waits 0.6 to
  0.7 cycles on the bus, because the write master takes a bank's bus only
  every other cycle and turns to an interval only after the one before. The
  next set's index read adds 0.35 to 0.40 when it cannot go out beside
  the line read. The pace is the same in both kinds, so what makes an interval
  slow is how many of its lines the busiest bank holds.
- The busiest bank of an interval mostly in one bank starts late. Its first
  line comes 12.0 cycles after release, against 7.8. The clears of older
  intervals fill 7.3 of the 13.4 cycles before that line, but they are not
  what holds the drain. In 8.5 of the 10.0 cycles in which the walk was not on
  this drain, the DRAIN waited in the bank for the interval's own stores, and
  it could have started in only 1.2. That bank received most of the
  interval's stores, and the clear walks share its index port with them. Its
  index port is free in 18.6% of the drain cycles, against 25.8% in the other
  intervals.
- Over the drain cycles the walk of every bank spends 34% on clears, 26% on
  its interval's drain and 4.6% more with that drain's line not taken, 9.7% on
  the drain of another interval, 4.6% idle while a DRAIN waits for stores and
  20% idle. The line port is free in 62% of the cycles and the index port in
  36%. The line port has room to spare, and the walk and the index port are
  the busy resources.
- Bank 1 holds the most lines (2357 of 8838) and has 27 of the 29 credit
  stalls. The other 2 are in bank 3.

The pace above two cycles a line costs the busiest bank about 4.0 cycles an
interval in the spread intervals, three times the 1.2 cycles by which they miss
2.0. In the intervals mostly in one bank it costs 5.2 cycles, against a miss of
11.2 cycles an interval, so there the wait for the interval's stores must go as
well. This is arithmetic on the counts, not a run.

Seed 1, interval 66 (15 lines, 8 in bank 2, released at cycle 1999) shows
both effects. For 31 cycles after the release bank 2's walk ran clears, and in
26 of them the DRAIN waited for the interval's stores. The walk started the
drain at +31, and its lines reached the bus from +35 to +54. The other banks
had sent theirs by +22, and the drain took 57 cycles::

   THROUGHPUT interval id=66 number=2 verdict=1999 start=1999 sent=1999 first=2010 last=2055 lines=15 ...
   THROUGHPUT bank_interval id=66 bank=2 lines=8 begin=31 first=35 last=54 ... lead_clear=31 ...
      lead_wait_stores=26 lead_wait_walk=3 pace_read=7 pace_flight=7 pace_bus=2 pace_stores=0 pace_load=1
      pace_set=2 ... index_load=11 index_store=18 index_walk=24 index_free=4 ...

Checks and what was not run
---------------------------

Both new checks passed on all nine seeds (``port_mismatches=0
bus_mismatches=0``, ``intervals_wrong=0``), and so did the existing ones.
On seed 1, ``supply_probe`` was seen to fail on a copy of the accounting that
put the load's line slot one cycle early (``port_mismatches=289
bus_mismatches=135 FAIL``), and ``supply_lines`` on a copy that looked for
lines from the release instead of the close, and so missed those read ahead
(``intervals_wrong=36 FAIL``). The summary script still fails on
``tests/cases/throughput_truncated.log``, and it failed on copies of a new
log cut inside a bank line, with one walk count changed, with one bank line
removed and with a bank's credit stalls set to zero.

The walk's users and the pace read the walk's own state in the bank probe
section. Only the port use and the drain bus are cross-checked against the
wrapper pins, so a misread walk state would go unnoticed. The index clear
after a reset counts as store use of the index port, which does not matter
here because the workload has no reset inside its windows. Besides
``make throughput`` we ran only the faulty copies above and the summary on the
edited logs. No other bench run, synthesis or sign-off was run, since neither
the RTL nor the sign-off bench changed.
