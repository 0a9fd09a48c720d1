Port effects of the surviving control and timing mutants
========================================================

Three control mutants of the top's draw survived every mutant run up to r16.
Each changes only which of a store and a drain gets a bank's SRAM ports, and
the testbench judges function alone. The plan states both rules that they
break (Load probe pipeline: a drain gives both ports to the stores while six
or more of the ten store slots are taken; Protocol models: a drain that gives
the ports to stores that wait for a clear stops the bank). So each now has a
directed case in ``tests/cases/`` and a script that shows its effect at the
ports of ``stq_top``.

``tests/cases/mutant_ports/run.sh`` builds the testbench with a small bound
module that dumps every port of ``stq_top``, once on the RTL and once on a copy
with each mutant as a patch on one bank, replays each case on both and prints
the first cycle at which the dumps differ. It fails when they do not differ or
a run fails, and it printed ``FAIL`` (no difference in 382 edges) with
``same.patch``, which writes the same term in another order.

.. list-table::
   :header-rows: 1

   * - Mutant (r16 draw)
     - Case
     - First difference at the ports
     - Testbench on the mutant
   * - 92, ``u_bank1``: the drain's index claim in DECIDE taken while six
       stores wait
     - ``ports_walk_claim.txt``
     - cycle 89, ``core_req_ready`` 1 on the RTL, 0 on the mutant
     - passes
   * - 102, ``u_bank2``: the head store's retired check reads another
       interval's flag
     - ``ports_yield_retired.txt``
     - cycle 231, ``core_req_ready`` 1 on the RTL, 0 on the mutant
     - fails: the bank stops, and the core driver keeps three requests for
       4000 cycles
   * - 103, ``u_bank3``: a set never done in DECIDE
     - ``ports_set_pace.txt``
     - cycle 112, the AXI4 write of line 0x70 on the RTL only
     - passes

Mutant 102 is a real deadlock: the clear waits behind the drain and the stores
behind the clear. The traces run replays a fixed list of cases in the locked
testbench, so ``signoff/stq_top.toml`` now runs this case as an extra bench of
the same testbench (``+test=traces +trace=ports_yield_retired.txt``). The
top's mutant run (``signoff run signoff/stq_top.toml --only
lock,design,bench,coverage,mutants``, commit fbd8388 with the extra bench)
then catches it::

   102,control,caught,"stq_tb.test=traces,trace=ports_yield_retired.txt",...
   PASS  mutants      2 of 2 items passed, 525 s
         note: control: 80.0% by the design's own bench alone, which is what binds at a release

The draw catches 28 of 30 (93.3%) and 17 of 20 control mutants (85%) with the
extra bench, and 16 of 20 (80%) by the locked testbench alone, which is what
counts at a release. Mutants 92 and 103 change only cycles, so they still
survive the sign-off command's run, and the cases above are what shows them.

The bank's own draw
-------------------

The same script now also covers the survivors of the bank's own draw, which
mutates ``u_bank1`` inside the top's testbench (the sixth, the index SRAM
enable held on, is settled by the proof in ``tests/cases/proof_index_read_use``):

.. list-table::
   :header-rows: 1

   * - Mutant (r16 draw)
     - Case
     - First difference at the ports
   * - 5, a bit of the first-set search stuck
     - ``ports_start_set.txt``
     - cycle 122, an AXI4 write on the RTL only (the writes come two cycles late)
   * - 9, the clock gate of one interval's set map always on
     - ``ports_map_gate.txt``
     - cycle 132, an AXI4 write on the RTL only
   * - 103, the bank ignores CANCEL
     - ``ports_cancel.txt``
     - cycle 182, ``core_req_ready`` 1 on the RTL, 0 on the mutant until cycle 216
   * - 106, a sweep that leaves its interval's map
     - ``ports_map_wipe.txt``
     - cycle 162, an AXI4 write on the RTL only
   * - 14, the drain queue's count never reset
     - none
     - no difference on the core reset run, nor from any start value 1 to 7 of
       the count written just after the first reset falls

The testbench passes on all five, since each changes only cycles. Mutant 14
cannot change the ports: during a reset the walk is idle and the queue pops its
head at every edge, so the count, at most 7, is 0 within seven of the at least
16 edges that the bank sees of every reset. ``run.sh`` checks that the dumps
are equal for it, and printed ``FAIL`` when that check was given a mutant that
does change the core reset run (``set_done.patch --same``). The whole script
passed in 10 minutes on four CPUs.

Not run and open: the port script in the four-state simulator; a search for a
sequence in which a cancelled line stays in the bank's drain output past the end
of the sweep and is then written under the reused number (mutant 103); and a
check that the RTL's port timing does not depend on the power-up state of its
registers without reset, which a fully random start in the simulator suggested
but could not separate from the mutant.
