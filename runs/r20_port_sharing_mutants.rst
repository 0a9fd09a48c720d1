Port effects of the three port-sharing mutants
==============================================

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

Not run: the port script in the four-state simulator, and the bank's own mutant draw, which has
none of these three.
