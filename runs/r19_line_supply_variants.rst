Bank line supply, measured on RTL variants and not kept
=======================================================

Runs r12 and r15 named the banks' line supply as what paces the drain: one walk
per bank serves drains, sweeps and clears, a drain walks two cycles a set, the
bank reads a line at most every other cycle, and the write master takes a
bank's line only every other cycle. Run r17 broke the drain's cycles down per
interval and per bank on the released RTL. Here we changed each of those
limits in turn, on a scratch copy of the RTL of commit 70e8ad5 (bank and top
RTL equal to release 1.0), and ran ``make throughput`` on seeds 1 to 9 after
each step. The accounting module was that of release 1.0, so the rows below
are the ones it prints. No variant was committed.

Variants
--------

Each variant keeps the ones before it, except that E2 replaces E1.

- E1, clears give way to the stores. A clear in the walk claims the index port
  only when the store side was quiet or a store or drain of the number's next
  interval waits for it.
- E2, clear beside the walk. The walk serves drains and sweeps only. A small
  clear engine of its own takes CLEAR commands from the command queue, reads and
  writes each set of the retired interval's map in index cycles that the walk
  has not claimed, and takes each set out of that map once it is written. It
  gives way to the stores while they were quiet in the cycle before (E2), or
  while fewer than six store slots are taken (E2b), unless something waits for
  it.
- E3a, a line a cycle from a bank. The bank may read a line every cycle, with
  a skid register behind its drain output register, and the write master keeps
  a queue of two lines for each bank with a registered ready, so it takes a
  bank's line every cycle.
- E3b, a drain walk of one set a cycle. The drain issues the index read of its
  next set every cycle, keeps a set's ways and tags when its data arrives if the
  set before has read its last line, and otherwise puts the set back into its
  map to be read again.
- E3c, as E3b, with the first line of a set read straight from its index data
  when no set is left in the walk, and the drain giving the index port to an
  urgent clear.

Figures
-------

.. list-table:: Drain (cycles per line) and request rate (%), seeds 1 to 9
   :header-rows: 1

   * - RTL
     - Drain, per seed
     - Drain mean, worst
     - Request rate, per seed
   * - release 1.0 (r12)
     - 2.20 2.17 2.19 2.20 2.24 2.23 2.12 2.24 2.31
     - 2.21, 2.31
     - 100.0 100.0 99.6 100.0 100.0 99.7 99.8 100.0 99.7
   * - E1
     - 2.81 2.64 2.37 2.49 2.43 2.40 2.47 2.47 2.62
     - 2.52, 2.81
     - 92.8 93.9 99.3 100.0 100.0 99.5 99.8 98.0 94.5
   * - E2
     - 2.66 2.63 2.56 2.66 2.65 2.52 2.60 2.47 2.51
     - 2.58, 2.66
     - 92.6 91.9 97.0 92.8 93.2 94.7 93.2 94.4 94.6
   * - E2b
     - 2.29 2.15 2.21 2.39 2.23 2.33 2.31 2.15 2.17
     - 2.25, 2.39
     - 99.8 99.8 100.0 100.0 100.0 99.9 99.9 100.0 99.9
   * - E3a
     - 2.11 2.02 2.05 1.98 2.03 2.12 2.23 2.06 2.11
     - 2.08, 2.23
     - 100.0 on every seed
   * - E3b
     - 1.97 2.08 2.29 2.13 1.78 1.99 2.08 1.96 1.94
     - 2.02, 2.29
     - 100.0 100.0 96.5 99.9 100.0 100.0 100.0 100.0 100.0
   * - E3c
     - 2.00 1.92 1.98 2.05 1.87 1.83 1.92 2.01 1.76
     - 1.93, 2.05
     - 99.9 100.0 100.0 100.0 100.0 100.0 100.0 100.0 100.0

.. list-table:: Parts of the drain figure, mean of the nine seeds (cycles per line)
   :header-rows: 1

   * - RTL
     - start-up behind the older interval
     - own start-up
     - gap, no line at the top
     - gap, line on a bus not taken
     - walk busy on drains, on clears (%)
     - drain wait in the bank (cycles)
   * - E2b
     - 0.200
     - 0.220
     - 0.337
     - 0.490
     - 38.0, 0
     - 6.20
   * - E3a
     - 0.172
     - 0.271
     - 0.307
     - 0.327
     - 29.4, 0
     - 5.72
   * - E3c
     - 0.131
     - 0.336
     - 0.331
     - 0.129
     - 25.7, 0
     - 5.27

What the steps show:

- A clear that waits for idle ports in the one walk (E1) holds the walk, and the
  drains behind it, for longer than it saves. The busiest walk went from 70 to
  80% to 95%.
- With the clear beside the walk, a clear that waits for quiet stores (E2)
  finishes so late that the number's next interval waits for it with its stores
  queued, and the request rate falls to 92 to 97%. Letting the clear run while
  fewer than six slots are taken (E2b) takes the credit stalls to 0 to 3 cycles
  a seed and every request rate to 99.8% or more, and halves the drain's wait
  for its own stores in the bank (from about 12 to 6 cycles), but the drain
  figure does not move, because the bank still sends a line at most every other
  cycle and the write master takes one every other cycle.
- Taking those two limits away (E3a) is worth about 0.17 cycles a line, nearly
  all of it in the gap with a line on a bus not taken. The walk of one set a
  cycle (E3b, E3c) takes that gap down to 0.13 and brings the mean to 1.93,
  but seeds 4 and 8 stay at 2.05 and 2.01. In E3b the drain's index claims
  starved an urgent clear on seed 3 (87 cycles of credit stalls), which E3c
  mends.
- What remains is start-up: about four cycles for each interval from its
  release to its first write, most of it the drain waiting in the bank for the
  interval's last stores to be written, and gaps in which no bank has a line
  of the interval at the top.

Area
----

Synthesis of the bank (the project's synthesis script, ``make bank-synth``)
and ``make bank-area`` on its netlist, against the release 1.0 netlist:

.. list-table::
   :header-rows: 1

   * - Bank netlist
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
     - ``u_drain`` (um2)
     - Worst slack, ideal clocks (ns)
   * - release 1.0
     - 11,133
     - 3,040
     - 232,704
     - 69,219
     - -0.236
   * - E3c
     - 14,182
     - 3,253
     - 270,462
     - 107,010
     - -1.352

The drain unit grows by 213 flip-flops (the skid register and the tag that
travels with a line in flight take 193 of them) and by 27,000 um2 of logic, in
the pipeline's set choice, its put-back into the map and the clear's choice of
the lowest set of any interval's map. We also took the E3c bank through the
bank's flow to placement (``make bank-place``) and ran ``make bank-area`` on the
placed DEF:

.. list-table::
   :header-rows: 1

   * - Placed bank
     - Standard cells without fill (um2)
     - Of the core, diodes counted
     - Room below 54% (um2)
   * - release 1.0
     - 303,952
     - 52.01%
     - 23,646
   * - E3c
     - 351,076
     - 55.98%
     - -23,477

Release 1.0 went from 52.01% at placement to 53.66% after the clock tree, hold
repair and routing (r18). With the same growth E3c ends near 57.6% of its core,
so it needs about 43,000 um2 more than the 54% ceiling allows, against the
3,982 um2 of room that release 1.0 leaves. Its netlist also starts 1.1 ns
further from closure.

The top was synthesized with the E3c RTL and the release 1.0 bank views (the
bank's ports are unchanged). Its own logic grows from 18,704 to 23,557 cells and
from 4,748 to 5,444 flip-flops, and its area at synthesis by 68,970 um2, nearly
all of it the second line register of each bank in the write master and its
muxes. The corner region has about 7,100 um2 left below 54% (r16). Neither level
fits its locked outline.

Not run
-------

The variants were judged on the workload run. The E3c copy of the RTL also ran
every run of the top's testbench through the sign-off command (``signoff run
signoff/stq_top.toml --only design,bench``): 14 of 14 design items and 16 of 16
bench items passed, with request rate 99.9%, drain 2.00 cycles per line and load
latency 8 to 8 in the sign-off workload run. No protocol model was
updated, no design review was held, and no variant went past the bank's
placement, since none reached both throughput goals on every seed and none fits
the outline. The final areas are estimates from synthesis and placement.
Smaller designs of the same steps, such as one skid register at the write
master shared by the banks, were not built.
