Release 1.1 design: the line supply made small, reviewed and fixed
===================================================================

Release 1.0 missed the drain goal because a bank sent a line at most every
other cycle and the write master took a bank's line every other cycle (r17).
The last variant of r19 reached the goal on average but not on seeds 4 and 8,
and it did not fit the outline. For release 1.1 the outline follows the design,
so we took that variant as the base and made it smaller, then had the plan
reviewed by a reviewer given only the requirements and the plan, updated both
protocol models, and fixed what the review and the models found. Every step
below was judged on ``make throughput`` over seeds 1 to 9 and on synthesis.

Steps
-----

Bank steps were measured with the write master of r19, top steps with the bank
of r19, and the last two rows with both levels of the committed RTL.

.. list-table:: Drain (cycles per line) and request rate (%), seeds 1 to 9
   :header-rows: 1

   * - RTL
     - Drain, per seed
     - Mean, worst
     - Request rate below 100.0
   * - release 1.0 (r12)
     - 2.20 2.17 2.19 2.20 2.24 2.23 2.12 2.24 2.31
     - 2.21, 2.31
     - 99.6, 99.7, 99.8, 99.7 on seeds 3, 6, 7, 9
   * - r19 base
     - 2.00 1.92 1.98 2.05 1.87 1.83 1.92 2.01 1.76
     - 1.93, 2.05
     - 99.9 on seed 1
   * - bank: done report for the interval's own lines, no index claim while the
       output line is stuck
     - 2.00 1.92 1.93 2.01 1.87 1.78 1.82 1.75 1.76
     - 1.87, 2.01
     - 99.9 on seed 1
   * - bank: + smaller clear, registered store flags
     - 2.03 2.02 2.01 1.88 1.89 1.78 1.81 1.75 1.76
     - 1.88, 2.03
     - none
   * - bank: + drain starts once its stores have decided
     - 1.70 1.76 2.12 1.91 1.91 1.71 1.77 1.79 1.81
     - 1.83, 2.12
     - 99.8 on seed 5
   * - bank: + urgent clear once the next interval's stores arrive
     - 1.70 1.76 2.04 1.91 1.91 1.71 1.77 1.79 1.81
     - 1.82, 2.04
     - 99.8 on seed 5
   * - bank: + drain yields at 5 of 10 store slots
     - 1.93 1.84 1.72 1.90 1.79 1.75 1.78 1.82 1.91
     - 1.83, 1.93
     - none
   * - top: slot per bank and one shared overflow entry, lowest bank first
     - 1.96 1.97 1.90 1.96 2.10 2.06 1.94 1.82 1.82
     - 1.95, 2.10
     - 99.9 on seed 5
   * - top: two overflow entries, grants and writes in turn among the banks
     - 1.91 1.93 1.89 1.98 1.90 1.95 1.93 1.96 1.92
     - 1.93, 1.98
     - 99.9 on seed 5
   * - both levels (commit d6be7b3)
     - 1.82 1.98 1.91 1.92 1.91 1.95 1.92 1.86 1.68
     - 1.88, 1.98
     - 98.6 on seed 2
   * - both levels, drain yields for at most 8 cycles in a row (commit 74680f3)
     - 1.84 1.88 1.91 1.91 1.91 1.89 1.90 1.84 1.68
     - 1.86, 1.91
     - none

The drain's start-up was what kept seeds 4 and 8 above 2.0. Letting a drain
start once every store of its interval in the bank has decided, with the walk
keeping off those stores' sets until they are written, cut the drain's wait in
the bank from 5.1 to 3.1 cycles on average, and that is the step that the
accounting credits. The other steps trade a few hundredths between seeds.

With both levels together, seed 2 stalled the core port for 32 cycles: a run of
stores into bank 2 kept five or more store slots taken for about 110 cycles, the
drain gave the SRAM ports to the stores in every one of them, and the tracker ran
out of interval numbers. A drain now gives way for at most eight cycles in a row
and then keeps the ports until it reads a line, unless seven or more stores
wait. Seed 2 then has one credit stall (2,401 requests offered for 2,400) and the
drain's longest wait in a bank falls from 131 to 69 cycles.

The write master with one shared overflow entry saves about 26,000 um2 at
synthesis but misses the drain goal on seeds 5 and 6 (up to 2.13 with the
rotation rules). Two entries meet it and take about the area of two lines per
bank, because the refill and overflow muxes use up what the registers save.

Area
----

.. list-table::
   :header-rows: 1

   * - Netlist (synthesis)
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
   * - bank, release 1.0
     - 11,133
     - 3,040
     - 232,704
   * - bank, r19 base
     - 14,182
     - 3,253
     - 270,462
   * - bank, commit 74680f3
     - 13,197
     - 3,265
     - 259,942
   * - top's own logic, release 1.0
     - 18,704
     - 4,748
     - -
   * - top's own logic, commit d6be7b3
     - 25,189
     - 5,120
     - -

The bank's clear now steps through its sets in rising order and one search of the
set maps serves both the walk's start and the clear, which takes about
13,000 um2 out of the drain unit. Fewer store slots were tried (8 of 10) and
dropped, since the request rate fell to 99.5 to 99.8% on three seeds. A bank
that reads a line again when the output register is full, in place of the skid
register, synthesized to about 242,000 um2 but stalled on credits on seed 5, so
it was not kept.

Review and models
-----------------

The review of the 1.1 plan found eight faults (C1 to C8 in the design review).
The two that block are the drain's done report, which in the r19 base waited for
no line of any drain in flight, so that the next drain's lines and that report
could wait for each other (C1), and a queue shared by the banks that fills with a
later interval's lines (C2). Both models were brought to 1.1 and run with ``make
model``:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (one core)
     - Result
   * - ``stq_messages``
     - 1,200,656
     - 65 s
     - no error
   * - ``stq_messages_lines``
     - 552,163
     - 41 s
     - no error
   * - ``stq_pipeline``
     - 7,182,177
     - 248 s
     - no error

With one rule of 1.1 left out, the line run gives a counterexample, each now a
case in ``tests/cases/``: the r19 report rule deadlocks
(``model_owed_report_deadlock.txt``), a CANCEL that leaves an owed report loses
a later report (``model_cancel_owed_flight.txt``), dropping swept lines at the
head only lets a number be reused while a swept line waits
(``model_swept_overflow_line.txt``), and ready without a reservation
overflows the queue (``model_overflow_reserve.txt``).

On the RTL of r19, ``+test=readahead`` with seed 9 writes wrong data to memory
(AXI4 line 0a184a40 of interval 388): the sweep ended while a swept line waited
behind an older one in a bank's queue, and the line was written later under the
number's next interval. The 1.1 write master passes that seed and 100 readahead
seeds.

Power-up state and probe latency
--------------------------------

``make check-powerup`` runs the workload from several start states of every
register and memory in two simulators and compares all ports of ``stq_top``
cycle by cycle. Random start states first changed the ports: the set maps of the
drain unit are cleared by the reset on a gated clock, and both simulators apply
an asynchronous reset only at its falling edge, so a reset synchronizer that
starts at 0 never gave its domain that edge. The cells' resets act on level, so
this is a property of the simulation. With every synchronizer and reset stage
raised before the testbench drops the resets, no register without a reset
changes a port in any run, so no reset was added.

``make check-probe`` sends load probes to each bank while its drain walk, its
sweep walk or its clear engine runs. Every load takes exactly 8 cycles.

Not run
-------

The figures here come from RTL simulation and synthesis. Layout, sign-off,
mutants and coverage of this RTL are in r22.
