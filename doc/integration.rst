===============================
humphreys-stq integration notes
===============================

humphreys-stq is delivered as one hard macro, ``stq_top``, an L of 5124.48 x
4494.42 um that wraps the core pair in its northwest notch. The top holds the
request port, the store bypass, the interval tracker, the AXI4 write master and
the AHB-Lite registers in its corner region, and four instances of the hardened
bank partition ``stq_bank`` in its two arms. Its function and ports are
specified in the humphreys-stq interface, and its floorplan, clocking and
budgets in the humphreys-stq plan.

The design is not signed off. The status table of the README gives every target
against its measured result, and the section Not signed off below lists what
remains.


Hand-off
========

The hand-off is the top's GDS with its four bank instances, the bank's abstract
and timing views, the netlists and parasitics of both levels, the constraints,
and the budgets and bus plan, which stand in the sections Port budgets and Bus
plan of the humphreys-stq plan.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Built by
     - Written to
   * - GDS with the four bank instances merged
     - top
     - ``make top-final``
     - ``build/top/results/ihp-sg13g2/stq_top/base/6_final.gds``
   * - netlist, DEF, SPEF
     - top
     - ``make top-final``
     - the same folder, ``6_final.v``, ``6_final.def``, ``6_final.spef``
   * - abstract (LEF) and GDS
     - bank
     - ``make bank-views``
     - ``build/bank/views/stq_bank.lef``, ``stq_bank.gds``
   * - timing views (Liberty), slow, fast and typical
     - bank
     - ``make bank-views``
     - ``build/bank/views/stq_bank_{slow,fast,typ}.lib``
   * - netlist and DEF
     - bank
     - ``make bank-views``
     - ``build/bank/stq_bank_final.v``, ``stq_bank_final.def``
   * - constraints, one file a level with the mode chosen when it is read
     - both
     - in the repository
     - ``constraints/``

No view is committed. Every one is rebuilt from a clean checkout with the
installed tools and the IHP SG13G2 kit. The tool behind each step and its
version are listed in the Tools notes of the repository.


Building
========

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench``
     - runs the testbench on the RTL of both levels through the sign-off
       command's design and bench checks
   * - ``make ci``
     - the CI set: the bench, the bank flow through detailed placement with its
       floorplan checks, equivalence of the placed bank with the RTL, and the
       early sign-off of the placed bank and of the top's synthesized netlist
   * - ``make bank-views``
     - builds the bank to its routed and extracted layout and writes its
       abstract, GDS and timing views
   * - ``make top-final``
     - builds the top on the bank's views through routing, fill and the GDS
       merge with the bank's GDS
   * - ``make signoff``
     - rebuilds both levels, runs the sign-off command on each, then the
       project's own checks (scan shift, four-state reset, flat timing, clocks
       and utilization), and fails if any of them fails
   * - ``make model``
     - runs the two protocol models, outside CI, in about four minutes

``make`` alone builds ``bank-views`` and ``top-final``. The bank runs on CPUs 0
to 7 with eight threads and the top on CPUs 8 to 11 with four, so both levels
can build side by side on one machine. Every output lands under ``build/``.

Synthesis and layout read a copy of the SRAM Liberty in which the ``A_DOUT``
capacitance limit is 0.064 pF. The kit's file gives it as 6.4e-14 in a
picofarad library, a limit that no load can meet. Sign-off reads the kit's file,
and the bank's constraints hold those outputs to 0.064 pF.


Ports of the top
================

Every top port is registered beside its pins. Budgets count from the mean clock
arrival at the port registers, and every port is timed with an
``sg13g2_buf_4`` driver and a 10 fF load. The constraints take that arrival from
a procedure that the sign-off installation provides, so they are read where it
is installed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer, pitch
     - External delay (ns)
     - Left inside the top (ns)
   * - north edge of the south arm, west from the inner corner (4443.84,
       680.4)
     - ``core_req_valid``, ``core_req_store``, ``core_req_addr``,
       ``core_req_data``, ``core_req_strb``, ``core_req_close``,
       ``core_rsp_data``
     - Metal2, 1.44 um
     - 3.0
     - 4.288
   * - west edge of the east arm, north from the inner corner
     - ``core_req_ready``, ``core_rsp_valid``, ``core_rsp_hit``,
       ``core_close_req``, ``chk_verdict_valid``, ``chk_verdict_pass``
     - Metal3, 2.52 um
     - 3.0
     - 4.288
   * - south edge of the corner region
     - ``m_axi_*``
     - Metal2, 2.4 um
     - 3.75
     - 3.538
   * - east edge of the corner region, upper part
     - ``ahb_*`` (20 ns period)
     - Metal3, 2.52 um
     - 9.0
     - 10.77
   * - east edge of the corner region, down from y = 340.2 um
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - Metal3, 2.52 um
     - 10.0 for the scan ports in shift (40 ns period) and 3.0 otherwise. The
       resets are bounded at 7.5 ns in the functional mode.
     - 29.77 for the scan ports in shift

The pins on the two inner edges stop one track short of the notch, because the
router takes the notch for an obstruction. The core pair's pins lie within
160 um of the inner corner. In the shift mode every functional port keeps its
functional budget.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 133 MHz (7.518 ns)
     - 25 MHz (40 ns)
   * - ``hclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)

Setup uncertainty is 0.23 ns and hold uncertainty 50 ps. The two clocks meet
only in the AHB-Lite register handshake and the core-reset indication, and each
path between them is bounded at 7.5 ns with no hold check, in every mode. ``scan_en`` and
``test_mode`` are static. Both are 1 in shift and 0 otherwise.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Recovery
   * - ``rst_n``
     - 12 ``clk`` cycles and at least 90 ns, and with ``hclk`` slower than
       50 MHz also four ``hclk`` cycles and 7.5 ns
     - ``core_req_ready`` rises at most 80 ``clk`` cycles after ``rst_n``
       rises, about 72 by the RTL's count (est.)
   * - ``hresetn``
     - four ``hclk`` cycles (80 ns)
     - the first AHB-Lite transfer is sampled at the third ``hclk`` edge after
       ``hresetn`` rises

Both resets are asserted asynchronously and released through two flip-flops in
their own domain. ``rst_n`` is also ARESETn of the AXI4 link and the reset of
the core pair and the checker, so the integration must wire it that way. The
banks take the top's synchronized core reset and release it through their own
synchronizer, so bank logic leaves reset four ``clk`` edges after ``rst_n``
rises. Each bank then clears its 64 index rows before ``core_req_ready`` can
rise. In ``test_mode`` every synchronizer is bypassed and the resets act
straight from their ports.

Scan chain i of 0 to 3 runs from ``scan_in[i]`` through chain i of ``u_bank2``,
``u_bank3``, ``u_bank1`` and ``u_bank0``, then through the top's own ``clk``
flip-flops of band i of the corner region, to ``scan_out[i]``. Chain 4 holds
the 66 ``hclk`` flip-flops alone. No chain mixes the two clocks.


Power
=====

The supplies come in along the whole south and east outer edges of the L. The
feed points are the south ends of the TopMetal1 straps, which run north and
south at the 75.6 um pitch of the R0 banks' supply pins, and the east ends of
the TopMetal2 straps, which run east and west on the R270 banks' pins. The chip
grid must reach every one of them. TopMetal2 carries power only, and any chip
strap that runs beside the macro's TopMetal2 must keep the kit's 5 um spacing
for wide lines (TM2.bR).

The 3% static IR limit of each rail is split between the levels, because the
bank's drop adds to the top's. The chip's own drop to the feed points comes on
top of both.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Sign-off static drop at the workload's activity
   * - bank
     - 2.0%
     - 0.24% (r09)
   * - top
     - 1.0%
     - 0.36% on VDD (r10)

The bank's drop is judged with ideal supplies on its TopMetal1 pins and the
top's with the feed points along the south and east edges.


Partition abstract and timing views
===================================

The bank's abstract is written from its routed database. Its signal pins are
0.62 um boxes on Metal3 and Metal4 at one place, 0.84 um apart on the east and
west edges, so a pin is reached in its preferred direction in R0 and in R270.
Its TopMetal1 supply pins run to the outline, so the top's straps and its south
edge stubs meet them. The abstract carries no antenna areas, which is why the
top places a diode beside every connected bank input and beside every gate that
a bank output drives.

There is one timing view for each corner (slow, fast and typical), and each is
written in a session of its own with only that corner's libraries loaded,
because a view written with several corners loaded takes the slow
clock-to-output. The bank's constraints are read without the driving cell for
the views, because a timing model would count it into every arc, while the
top's own cells drive the pins. The clock source latency is set to zero, so the
top adds its own insertion delay at the bank's clock pin. The views rest on the
flow's extraction of the bank, so timing on them is an estimate. The flat timing
check across both levels reads the bank's netlist and parasitics instead.

The bank's port budgets, which the views were built to, stand in the section
Port budgets of the humphreys-stq plan.


Not signed off
==============

The bank partition is signed off: its whole sign-off run on the final GDS says
SIGNOFF PASS (r09), and its GDS, abstract and timing views are the hand-off
views. The top's whole run (r10) says SIGNOFF OPEN: it passes every check but
its goals, which stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - goals, request rate
     - 99.2% in the sign-off workload run, against at least 99.9%
   * - goals, drain rate
     - 2.51 cycles per line, against at most 2.0

The top's DRC keeps each bank instance as a black box, checked by the bank's
own passing run, so the top must be signed off after the bank. The kit's extra
DRC rules are left out at both levels, as they are at a release of a block of
over 10,000 cells.


Known limits
============

- The sign-off workload run gives a request rate of 99.2% and 2.51 ``clk``
  cycles per drained line (r09). Other seeds of the workload gave 96.1 to 100%
  and 2.45 to 2.52. The core pair sees a shortfall as ``core_req_ready`` low.
- The load latency is 8 cycles from every bank, minimum and maximum, in the
  latency run.
- Flat timing across both levels on the sign-off parasitics meets setup by
  0.377 ns and hold by 0.029 ns in the functional mode, and every bus of the bus
  plan has at least 1.4 ns of setup slack and 0.123 ns of hold.
- The outline is fixed at RTL freeze: the bank is 1870 x 640 um at 51.4%, and
  the top's corner region 1314.32 x 680.4 um at 53.5%, in a bounding box of
  5124.48 x 4494.42 um.
