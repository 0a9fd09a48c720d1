Throughput losses of the frozen RTL, cycle by cycle
===================================================

The top's sign-off run r10 missed both throughput goals on the workload run:
99.2% of the requests offered were taken (at least 99.9) and the drain took
2.51 cycles per line (at most 2.0). Before changing anything we bound a cycle
accounting into the testbench (``tb/stq_tb_throughput.sv``, built only by
``make throughput``, because it reads the RTL's own signals) and ran the
workload on seed 1, which repeats the sign-off run, and on seeds 2 to 9. The
RTL was the frozen one at commit b6abc3d.

Every cycle in which the core offered a request and ``core_req_ready`` was low
was given one cause, and every cycle of the drain figure one part, so that the
parts add up to the figure exactly. The accounting checks that sum and fails
the run when it does not hold.

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 9
     - Mean
     - Worst
   * - request rate (%)
     - 98.5
     - 97.0
   * - drain figure (cycles per line)
     - 2.50
     - 2.55
   * - stalled cycles a seed, all causes
     - 38.0
     - 75
   * - no free interval number
     - 31.0
     - 65
   * - of which the oldest interval waits for its clears
     - 29.8
     - 65
   * - bank store credits
     - 7.0
     - 22
   * - drain start-up a line (behind the older interval, own)
     - 0.45, 0.75
     - 0.49, 0.84
   * - drain gaps a line (no line at the top, line not yet taken)
     - 0.06, 0.25
     - 0.06, 0.27

From the summary of seed 1::

   stalls: number                                     17
   stalls: credits                                     2
   waits for its clears                               17
   mean start-up (cycles)                           12.88
     own drain                                       7.58
       stores not yet in their banks                 3.18
       DRAIN sent, no line at the top                3.11
   clear wait in bank, max (cycles)                   96

The causes are not the ones the plan named. The request stalls are intervals
whose last write has been answered but whose number waits for every bank to
report its clear, while each bank's one walk serves drains first (clears waited
13.7 cycles on average and up to 164). The drain start-up of 13.5 cycles an
interval splits into about 5 cycles for the write master to finish the older
interval, 3.8 cycles waiting for the interval's last stores to be reported
visible, and 3.3 cycles from the DRAIN to a line at the top. The verdict and
the DRAIN command take under a cycle. Sending the drain before the verdict
alone would therefore gain little, and the redesign in r12 takes all three
parts.

The team's simulator, in its Verilator-compatible mode, built the same bench
in two seconds but draws other random numbers for the same seed, so its seed 1
is another workload. The measurement therefore uses Verilator, the simulator of
the sign-off bench run (see ``tools/README.rst``). The summary script was seen to fail on a truncated log
(``tests/cases/throughput_truncated.log``), and the accounting on a copy that
dropped a start-up cycle an interval.
