Release 1.0 from a clean clone
==============================

Release 1.0 is commit af98234. We cloned main at that commit into an empty
folder, linked ``build/`` to an empty folder, and ran ``make signoff``, then
``make handoff``, then ``signoff run --release`` on each level. The HOME
folder was empty, and every step was pinned to its CPUs as the Makefile sets
them (the bank and the top on CPUs 0 to 7, the own checks on 12 and 13).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff`` (both levels to GDS, the sign-off command on each, the own
       checks)
     - 30 min 25 s
     - bank SIGNOFF PASS (30 checks); top SIGNOFF OPEN on its drain goal alone
       (30 checks pass); every own check passes; exit 0
   * - ``make handoff`` (on the layouts just built)
     - 35 s
     - 24 views and the MANIFEST in ``build/handoff/``, with both GDS merges
       skipped, so the hand-off GDS files are the ones sign-off read; exit 0
   * - ``signoff run signoff/stq_bank.toml --release``
     - 20 min 44 s (three CPUs, beside the top's)
     - SIGNOFF PASS, 30 checks, nothing open
   * - ``signoff run signoff/stq_top.toml --release``
     - 17 min 27 s
     - SIGNOFF FAIL, failed: goals (the drain goal, which a release does not
       allow open); the other 30 checks pass, DRC and LVS with the banks as black
       boxes judged by the bank's run

Every figure equals that of runs r13 and r14, since the flows are pinned to
their thread counts and rebuild the same layouts: setup slack +0.679 ns in the
bank and +0.171 ns at the top (functional mode), hold +0.044 ns and +0.133 ns,
bank utilization 53.8%, IR drop 0.27% and 0.38%, power 23.6 mW and 119.3 mW.
The top's goal lines read, in ``make signoff`` and in the release run::

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_drain_cycles_per_line: 2.2 (at most 2) [open: ...]
   SIGNOFF OPEN stq_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL stq_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The own checks of the run::

   scan shift: PASS (top and bank), scan trace: PASS (top and bank)
   reset check: PASS (RTL and netlists)
   flat timing: PASS (mode func): setup +0.162 ns slow, hold +0.037 ns fast
   flat timing: PASS (mode shift): setup +0.387 ns slow, hold +0.037 ns fast
   utilization: PASS (bank 53.7%, corner region 53.2%)
   clock report: PASS
   notch: 0 shapes; TopMetal2 wide spacing: 124 shapes, 0 pairs under 5 um

The utilization figure of the own check (53.7%) counts the bank's core, and the
sign-off command's (53.8%) the bank's outline.

Views that ``make handoff`` wrote:

- ``gds/stq_top.gds``, ``gds/stq_bank.gds``
- ``lef/stq_top.lef``, ``lef/stq_bank.lef``
- ``lib/stq_top_{slow,typ,fast}.lib``, ``lib/stq_bank_{slow,typ,fast}.lib``
- ``netlist/stq_top_synth.v``, ``netlist/stq_top.v``, ``netlist/stq_bank_synth.v``,
  ``netlist/stq_bank.v``
- ``spef/stq_top_{slow,typ,fast}.spef``, ``spef/stq_bank_{slow,typ,fast}.spef``
- ``sdc/stq_top_{func,shift}.sdc``, ``sdc/stq_bank_{func,shift}.sdc``

Two earlier passes of the same steps found faults in the hand-off goal, and
both are fixed in the release commit.

- On commit 5067f8f, ``make handoff`` after ``make signoff`` laid out the top a
  second time, because the bank's views were written again with new dates. The
  layout came out the same (equal DEF). The views now replace the old ones only
  where their content differs (commit 54da8ef), and the hand-off took 65 s in
  place of 234 s.
- On commit 54da8ef, ``make signoff`` gave the same verdicts and figures as
  below, but ``make handoff`` still merged both GDS files again, and a merged
  GDS carries its date. The top's release run then read a bank GDS that no bank
  run had judged, and failed on ``levels``, on ``lvs`` ("nothing shows that this
  macro is clean"), on ``record`` (power 24.7 mW, the top without its banks) and
  on ``drc``, which now looked inside the banks and their SRAMs and found 17,408
  Metal1 pin labels of the kit's SRAM cells off the 5 nm grid. The GDS of each
  level is now merged again only when its final DEF or a macro's GDS changed in
  content (commit af98234). A second ``make handoff`` on that build then
  skipped both merges and left both GDS files byte for byte the same.

Mutants
-------

The bank's draw now catches 27 of 30 (90%) and 17 of 20 control mutants (85%),
against 26 and 80% in r13: the park-marker compare with one constant bit
inverted is caught by the verdicts run's case of every set of bank 1 marked
beside a neighbour of another interval. The top's draw is unchanged at 28 of 30
(93.3%) and 16 of 20 (80%). Each survivor and how far it is settled:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Settled by
   * - top: probe flag never reset (control)
     - proof, unbounded (k-induction): the bank with the flag left unreset
       equals the bank as written for every shared start state and input
       sequence (``tests/cases/proof_probe_read_unreset``)
   * - bank: index SRAM enable stuck on (control)
     - proof of a property (k-induction and pdr): every reader of the index
       data register finds it loaded by its own read, so an extra read changes
       no output; that these are the only readers rests on reading the RTL
       (``tests/cases/proof_index_read_use``)
   * - bank: drain queue count never reset (main)
     - argument: during any reset of the specified length the walk is idle and
       takes a queued drain every cycle, so the count of at most 7 reaches 0
       within 7 of at least 16 edges; a two-state trace of the core reset run
       showed it. The core reset run's case was written for bank 0 while the
       draw mutates bank 1, and the record of r13 that it hangs on the mutant
       was not reproduced on the draw's mutant
   * - bank: lowest-set search bit, a set map's clock gate open, a sweep's map
       wipe stuck on (main, main, control)
     - argument of r13: only the timing of lines and reports changes
   * - bank: CANCEL decode stuck at 0 (control)
     - not settled: the cancelled drain runs before the sweep, the write master
       drops its lines and the tracker ignores its report, so only the cycle in
       which ``core_req_ready`` rises after the failed verdict changes; the
       specification bounds no such time
   * - top: bank 2's clear-done term stuck on (main)
     - argument: it acts only when a CLEAR arrives while the bank's last
       finished command is a CLEAR of the same number, and the tracker sends a
       number's next CLEAR only after that interval's drain reports
   * - top: a drain's index claim, the head store's retired check and a
       set-done compare in single banks (control)
     - not settled: they change only which of a store and a drain gets the SRAM
       ports, which the specification leaves free
   * - top: CSR counter bit 25 (main)
     - needs 2^25 events

The proofs run with ``yosys``, ``sby`` and ``z3`` from the repository root,
each in seconds, and each prints PROOF FAIL on its ``bad.patch``. They are not
part of ``make signoff``.

CI on a fresh clone of commit af98234: 5 passed, 0 failed in 17.6 minutes.
