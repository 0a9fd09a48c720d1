Bank rebuilt on its own command queues
======================================

The workload of r08 reached 73.6% of the requests offered and drained a line
every 3.62 cycles. Probes in the testbench showed why: for most of the run
``core_req_ready`` was low because all eight interval numbers were in use, and
the one walk of each bank that serves drains, sweeps and clears was busy 65 to
85% of the time. Commands held the stores queued behind them, a clear of one
interval held the drain of the next behind it for up to 25 cycles, and every
interval waited for the clear round trip of the one before it to retire.

The RTL now gives commands queues of their own (drains first), pipelines the
clears, sends the next drain while the write master still writes the current
interval, writes a clear's set in the cycle its index data arrives, lets a clear
yield the walk to a waiting drain between sets, and starts a walk in the cycle
that ends the last. The tracker checks the interval of every done report.

.. list-table::
   :header-rows: 1

   * - Step (Verilator, workload run, six seeds)
     - Request rate (%)
     - Drain (cycles per line)
   * - r08 RTL
     - 77.6 (one seed)
     - 3.40 (one seed)
   * - command queues, pipelined clears, next drain early
     - 86.6 (one seed)
     - 3.14 (one seed)
   * - drains first
     - 97.2 (one seed)
     - 2.61 (one seed)
   * - walks start at once, drain done after the last line
     - 98.7
     - 2.59
   * - clear yields to a drain
     - 99.0
     - 2.51

Three drains on their way instead of two made both figures worse (95.0%, 2.72),
because a drain whose lines the write master cannot yet take holds the walk, so
two were kept.

The flow now prices Metal5 at the bank's own extracted value (0.196 fF/um at the
slow corner, 0.154 at the fast one, against the platform's 0.086) and keeps a
0.1 ns setup margin. On the r08 RTL that took sign-off setup from -0.087 to
+0.633 ns with hold at +0.067 ns.

The first whole sign-off run of the rebuilt bank passed every check but the
mutants (24 of 30 caught, 26 needed) and the record. Reading the done report's
interval again in the tracker caught one more mutant. Two reviews of the new
scheme then found a drain decided before an interval's closing store was in the
bank (N1 in the design review) and a waiting drain holding its bank's line port
(N2), both fixed. The testbench then gained park-marker cases over every pair
of neighbour sets and resets among waiting drains, which caught three more.
The last whole run, on the final layout, says SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: bench_request_rate_pct=99.2 bench_drain_cycles_per_line=2.51
     synth_cells=10241 cell_area_um2=2.9869e+05 power_mw=22.063
     setup_slack_ns=0.69145 hold_slack_ns=0.028941
   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

28 of 30 mutants are caught. The two survivors of the main draw are taken as
not observable at the ports: the drain queue's count left unreset is emptied
during the 12 reset cycles, and a wrong first set of a walk changes only the
order of a drain's writes, which the specification leaves free. Three control
survivors change only cycles or power. The kit's extra DRC rules were not run
(they are left out at a release of a block this size). The request rate of the
sign-off workload fell from 99.9 to 99.2% with the fixes of N1 and N2 and the
bypass's two-cycle parked-store choice; over six seeds under Verilator the mean
stayed at 98.6%.
