First mutant run
================

With every run of the testbench passing, the sign-off command's mutant run
stopped before drawing a mutant: "with no mutant on, run test=parking does not
pass on the RTL as Yosys reads it", at cycle 129, with a parked store written
with strobes 0000 instead of 0060.

Swapping the harness's version of one module at a time into the RTL bench
showed the cause in the AXI4 master's parked-store beat. Its indexed
part-selects (``park_lanes[4*park_word +: 4]``) are written back by the harness
as selects with a negative base. The language keeps the in-range bits of such
a select, and a small standalone test gave that result in Icarus, but the
harness's simulator ignores the negative base and returns the low bits, which
the following mask then clears. Only a parked store to word 1, 2 or 3 shows it.
The synthesized and routed netlists were not affected: the netlist runs passed
22 of 22 from three random starts and all ones.

We placed the word by a shift instead, which every tool reads alike. The
testbench passes all 15 items, and the mutant run then gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - 30 over all modules
     - 26 (1 set aside)
     - 26
   * - 20 in control logic
     - 14 (1 proved equal)
     - 14

Both counts sit at their bars. The survivors are weaknesses of the testbench
that are still open: a high bit of a CSR counter (``stq_csr.sv`` line 123), the
bypass's parked-entry release and visible-report match (``stq_bypass.sv`` lines
172, 226 and 245), the bank index's pending-table tag compare and park marker
set compare (``stq_bank_index.sv`` lines 347 and 454), a lost reset on
``probe_read`` (line 279), and the drain's read enable and set-done decode
(``stq_bank_drain.sv`` lines 222 and 229).
