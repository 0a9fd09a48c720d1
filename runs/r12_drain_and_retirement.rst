Drain ahead of the verdict, early retirement and bank scheduling
================================================================

The accounting of r11 showed where the workload's cycles went: request stalls
while interval numbers waited for their clears, and a drain start-up of 13.5
cycles an interval, of which the verdict and the DRAIN took under one. We
changed the design in steps and measured each on the nine workload seeds with
``make throughput`` (Verilator, seed 1 being the sign-off run). The plan was
reviewed before each step's RTL was kept (design review A1 to A10 and B1 to
B9), and both protocol models were extended.

.. list-table::
   :header-rows: 1

   * - Step, seeds 1 to 9
     - Request rate (%), mean and worst
     - Drain (cycles per line), mean and worst
   * - frozen RTL (r11)
     - 98.5, 97.0
     - 2.50, 2.55
   * - drain read ahead once the interval's stores are reported visible
     - 98.3, 97.0
     - 2.50, 2.55
   * - drain sent at the close, each bank waits for the interval's stores
     - 98.5, 96.4
     - 2.32, 2.44
   * - drain walks two cycles a set, credits checked for the taken bank
     - 99.1, 97.4
     - 2.27, 2.38
   * - twelve store slots instead of eight
     - 99.2, 97.0
     - 2.27, 2.34
   * - numbers freed when the CLEAR goes out, retired entries dead in the banks
     - 100.0, 99.7
     - 2.29, 2.41
   * - drain reported done with its last line in the output register, flag of
       parked stores
     - 99.6, 98.5
     - 2.26, 2.38
   * - drains give the SRAM ports to the stores while many wait
     - 100.0, 100.0
     - 2.23, 2.28
   * - ten store slots instead of twelve (kept, see below)
     - 99.9, 99.6
     - 2.21, 2.31

The first step gained nothing: the stores of an interval are reported visible
about ten cycles after its close, later than most verdicts, so the drain still
went out at the verdict. Sending the drain at the close and letting each bank
hold it until its own stores of that interval have made their last write moved
the wait into the bank, where it overlaps the verdict. Freeing a number when its
CLEAR goes out took the number stalls away (0 on every seed); the banks keep a
retired interval's entries dead until their clear has passed, and the number's
next interval waits in the bank for that clear. The remaining stalls were store
credits in bursts to one bank, while drains took the SRAM ports; with drains
giving way to many waiting stores, no seed stalled at all.

The drain figure stays above 2.0. Its parts a line on the last step were the
write itself (1.0), the handover behind the older interval (0.20), the own
start-up (0.24), cycles with no line at the top (0.29) and cycles with a line on
a bank's bus that the write master had not taken yet (0.51). The last two come
from one walk and one output register in each bank: a bank can start reading
interval k only after its lines of k-1 have left, and it sends at most one line
every two cycles, so the tail of an interval whose lines sit in one bank runs
at half the write rate. Closing the goal needs a second line register in each
bank or a deeper input queue in the write master; neither fits the partitions'
utilization (run r13), so the goal stays open with its best figure.

Bugs found on the way, each in a testbench run before it was fixed: a line of a
swept interval written in the first cycle of its sweep (V6, found first by the
message model), a DRAIN lost when it arrived while a clear was taken (V7), a
drain that gave its ports to stores that waited for a clear behind it (B1, V8),
and retired entries that kept their ways and changed parking (V9).

The store queue was twelve slots in these steps. The bank then measured 54.7%
of its outline, over the 54% that the utilization target allows, so we tried
smaller queues with everything else in place:

.. list-table::
   :header-rows: 1

   * - Store slots, seeds 1 to 9
     - Request rate (%), mean and worst
     - Seeds at 99.9 or more
     - Bank utilization
   * - 8
     - 99.7, 98.9
     - 3 of 9
     - not built
   * - 10 (kept)
     - 99.9, 99.6
     - 5 of 9, seed 1 at 100.0
     - 53.7% (r13)
   * - 12
     - 100.0, 100.0
     - 9 of 9
     - 54.7%

Three pending stores instead of four saved area but lost the sign-off seed
(99.6%), and a held clear that restarted its whole map saved a 64-bit register
but made the walk so busy that one seed fell to 93.6%. The held clear now keeps
only the last set it cleared, because a walk visits its sets in rising order.

Final figures of the kept RTL, from ``make throughput``::

   request rate (%)                                  100.0    100.0     99.6    100.0    100.0     99.7     99.8    100.0     99.7     99.9     99.6
   drain figure (cycles per line)                     2.20     2.17     2.19     2.20     2.24     2.23     2.12     2.24     2.31     2.21     2.31
   stalls: credits                                       0        0       10        0        0        7        5        0        7      3.2       10
   stalls: number                                        0        0        0        0        0        0        0        0        0      0.0        0

The request rate meets its target on the sign-off seed and four others; the
drain figure is open on every seed.
