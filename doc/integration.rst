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

This is release 1.0, and the design is not signed off: the bank partition passes
sign-off and the top misses its drain goal. The status table of the README gives
every target against the release run's result, and the section Not signed off
below lists what remains.


Hand-off
========

The hand-off is the top's GDS with its four bank instances, the abstracts and
timing views of both levels, their netlists, parasitics and constraints by mode,
and the budgets and bus plan, which stand in the sections Port budgets and Bus
plan of the humphreys-stq plan. ``make handoff`` builds both layouts
(``bank-views``, then ``top-final``) and writes every view into
``build/handoff/``, with a ``MANIFEST`` of the files and a ``README`` on how they
were made. ``make handoff-write`` writes the views again from layouts that are
already built, in under a minute on three threads.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Contents
     - Use
   * - ``gds/stq_top.gds``
     - the top with the four bank layouts merged in
     - the chip's GDS merge
   * - ``gds/stq_bank.gds``
     - the bank partition alone
     - checks of the bank on its own
   * - ``lef/stq_top.lef``
     - abstract of the top: signal pins, ``VDD`` and ``VSS`` pins at the feed
       points, obstructions on every layer over the L
     - chip floorplan and routing
   * - ``lef/stq_bank.lef``
     - abstract of the bank, as the top was built on it
     - work on the top itself
   * - ``lib/stq_top_{slow,typ,fast}.lib``
     - timing view of the top in the functional mode, one per corner
     - chip timing with the top as a macro
   * - ``lib/stq_bank_{slow,typ,fast}.lib``
     - timing views of the bank, as the top was built on them
     - timing of the top with the banks as macros
   * - ``netlist/stq_top_synth.v``, ``netlist/stq_top.v``
     - synthesized and final netlists of the top, with the banks as
       ``stq_bank`` instances
     - chip netlist, equivalence and gate-level simulation, with the bank's
       netlists
   * - ``netlist/stq_bank_synth.v``, ``netlist/stq_bank.v``
     - synthesized and final netlists of the bank
     - as above
   * - ``spef/stq_top_{slow,typ,fast}.spef``, ``spef/stq_bank_{slow,typ,fast}.spef``
     - parasitics of each level at each corner
     - flat timing, with the bank's file read once for each instance
   * - ``sdc/stq_top_{func,shift}.sdc``, ``sdc/stq_bank_{func,shift}.sdc``
     - constraints of each level in each mode
     - timing of a level on its own

The parasitics are the layout flow's own extraction of the final layout, with
the kit's extraction rules (``rcx_patterns.rules`` of the flow's
``ihp-sg13g2`` platform, the same file as the kit's
``IHP_rcx_patterns.rules``). The rules hold one nominal model, so the typical
files are that extraction, and the slow and fast files carry it with its
capacitance scaled by 1.12 and 0.88 through the SPEF's capacitance unit, as
sign-off corners its own extraction with the same rules. Sign-off extracts the
layout afresh, and the project's flat timing reads sign-off's files, so their
figures differ slightly from timing on these.

The project keeps one constraints file for each level, which takes its mode from
a variable and its port budgets from a procedure of the sign-off installation.
For the hand-off the timer reads it with the mode set on the final layout and
writes it back, so each file has the mode's case analysis and the reference pins
of the budgets resolved and stands alone. Reading a written file back gives the
same slack as the project's own file (checked on the top in the functional mode
and on the bank in the shift mode).

Each timing view is written in a session of its own with only that corner's
libraries loaded. The top's views are written in the functional mode. The
shift mode at 25 MHz is left to the netlists, parasitics and shift constraints.
The top's abstract is the router's, with every layer in use blocked, then cut
back to the L so that no obstruction lies over the notch. Its size is the
bounding box of 5124.48 x 4494.42 um, so the chip's placer must allow the core
pair inside that box.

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
   * - ``make handoff``
     - builds both levels and writes the hand-off views into
       ``build/handoff/``
   * - ``make signoff``
     - rebuilds both levels, runs the sign-off command on each, then the
       project's own checks (scan shift, four-state reset, flat timing, clocks
       and utilization), and fails if any of them fails
   * - ``make port-budgets``, ``make clock-figures``, ``make check-flat``,
       ``make integration-figures``
     - the figures of the documents from the final layouts and their sign-off
       runs: port budgets, clock trees, bus slack, bus routes, TopMetal2 near
       the edges and supply metal beyond the outline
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
functional budget. The slack that sign-off measured against each budget stands
in the section Port budgets of the humphreys-stq plan.


Core pair and checker
---------------------

``core_close_req`` asks the core pair to close its open interval. It comes from
a register and rises while more than four bypass entries hold parked stores.
The core pair must keep this limit (``CLOSE_RESERVE`` = 4): from the first edge
after an interval opened at which ``core_close_req`` is high, counting a request
taken at that edge, at most four requests of that interval may be taken, and
the last of them must carry ``core_req_close``. The limit holds for every
interval, also for one opened while ``core_close_req`` is high, and also when
``core_close_req`` falls again before the close. The bypass keeps four entries
for these requests, so a core pair that keeps the limit can always close its
interval, and one that breaks it can stall the port for good. The rule is stated
in the section Full sets and parked stores of the humphreys-stq interface.

The checker sends one verdict for each closed interval, in interval order. A
verdict may arrive before the request that carries its close is taken. The top
holds one such verdict, and one more that finds it held is dropped and counted in
VERDICT_ERRORS (see Intervals and verdicts in the humphreys-stq interface).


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
their own domain. The banks take the top's synchronized core reset and release it through their own
synchronizer, so bank logic leaves reset four ``clk`` edges after ``rst_n``
rises. Each bank then clears its 64 index rows before ``core_req_ready`` can
rise. In ``test_mode`` every synchronizer is bypassed and the resets act
straight from their ports.

The chip must wire the resets as follows:

- ``rst_n`` is the reset of the core pair and of the checker, and ARESETn of the
  memory controller's AXI4 write port, so that no write burst, write response or
  verdict survives it on either side.
- ``hresetn`` resets the AHB-Lite front end alone and is normally the fabric's
  HRESETn. A transfer in progress when it falls is abandoned.
- ``test_mode`` and ``scan_en`` are held low in operation.


Clock figures
-------------

The top's tree drives its own registers and the ``clk`` pin of each bank, and
each bank has its own tree from that pin. The top's tree builder balanced the
bank pins against the top's registers with the insertion delay of the bank's
timing view, 1.726, 1.097 and 0.733 ns at the slow, typical and fast corners for
a sharp edge. The table gives the figures as built, from ``make clock-figures``
on the r13 bank and the r14 top with sign-off's parasitics, in the functional
mode. Arrival is taken midway between early and late, as the port budgets count
it, and the SRAM clock pins are left out, because they are fed ahead of the
registers on purpose (see Load probe pipeline in the humphreys-stq plan).

.. list-table:: Clock tree of ``clk`` (ns), r13 bank and r14 top
   :header-rows: 1

   * - Level
     - Corner
     - Insertion, min to max (mean)
     - Skew, all registers
     - Skew, port registers
   * - bank alone
     - slow
     - 1.726 to 1.903 (1.782)
     - 0.178
     - 0.129
   * - bank alone
     - typical
     - 1.070 to 1.182 (1.115)
     - 0.112
     - 0.060
   * - bank alone
     - fast
     - 0.712 to 0.782 (0.749)
     - 0.071
     - 0.044
   * - top's own registers
     - slow
     - 2.221 to 2.383 (2.297)
     - 0.162 (0.459 with the banks)
     - 0.381
   * - top's own registers
     - typical
     - 1.450 to 1.555 (1.503)
     - 0.106 (0.267 with the banks)
     - 0.213
   * - top's own registers
     - fast
     - 1.028 to 1.104 (1.063)
     - 0.076 (0.155 with the banks)
     - 0.132

At the top the port registers are those at both ends of every bus between the
top and a bank, so their skew includes the banks' registers. The latency that
each bank adds inside its pin is what the top balances against.

.. list-table:: Bank clock pins in the top (ns), r14
   :header-rows: 1

   * - Bank
     - Pin arrival, slow
     - Inside the bank, slow
     - Registers mean, slow
     - Registers mean, fast
   * - ``u_bank0`` (far, south)
     - 0.842
     - 1.713
     - 2.555
     - 1.146
   * - ``u_bank1`` (near, south)
     - 0.841
     - 1.718
     - 2.558
     - 1.149
   * - ``u_bank2`` (near, east)
     - 0.798
     - 1.720
     - 2.518
     - 1.142
   * - ``u_bank3`` (far, east)
     - 0.782
     - 1.703
     - 2.485
     - 1.113

Every bank's registers lie within 0.07 ns of the top's mean at the slow corner.
For the chip the top is one clock sink at ``clk``, with about 2.5 ns of
insertion at the slow corner and 1.1 ns at the fast one, which the timing views
carry as the clock tree path of ``clk``. ``hclk`` drives only the 66 flip-flops
of the AHB-Lite front end, with 0.32 ns of insertion at the slow corner. The port
budgets count from the mean arrival at the top's port registers, so the chip
meets them when its own clock edge at those registers is the one that the core
pair, the checker and the memory controller see.


Scan chains
-----------

Scan chain i of 0 to 3 runs from ``scan_in[i]`` through chain i of ``u_bank2``,
``u_bank3``, ``u_bank1`` and ``u_bank0``, then through the top's own ``clk``
flip-flops of band i of the corner region, to ``scan_out[i]``. Chain 4 holds
the 66 ``hclk`` flip-flops alone. No chain mixes the two clocks. Chains 0 to 4
hold 4211, 4237, 4233, 4161 and 66 flip-flops on the r14 layout, 16,908 in all,
and no chain inverts its data. They shift at 25 MHz with ``scan_en`` and
``test_mode`` high.


Outline and notch
=================

The top is an L in a bounding box of 5124.48 x 4494.42 um with its origin at the
southwest corner. The notch, from (0, 680.4) to (4443.84, 4494.42), belongs to
the core pair. No wire, via, pin, cell or row of the top lies in it, which the
notch check confirms on the final layout. The abstract's size is the bounding
box, and its obstructions cover the L alone, so the core pair can be placed and
routed in the notch. The top's pins for the core pair and the checker lie on
the two inner edges within 160 um of the inner corner (4443.84, 680.4), as the
table in Ports of the top gives.


Power
=====

The supplies come in along the whole south and east outer edges of the L. The
feed points are the south ends of the TopMetal1 straps, which run north and
south at the 75.6 um pitch of the R0 banks' supply pins, and the east ends of
the TopMetal2 straps, which run east and west on the R270 banks' pins. The chip
grid must reach every one of them. TopMetal2 carries power only.

The supply straps do not stop exactly at the outline. The TopMetal1 straps and
their stacked vias end up to 0.63 um beyond the south edge and beyond the north
end of the east arm, and a few Metal1 and Metal3 shapes of the grid up to
0.22 um. The chip must keep that strip free of its own metal, or take it as part
of its feed (r14 layout, ``make integration-figures``).

The top's TopMetal2 straps are 2.2 um wide. Near the edges of the L they lie as
follows (r14 layout, ``make integration-figures``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Nearest TopMetal2 strap
     - Runs along the edge for
   * - south edge
     - 4.9 um inside
     - 3819 um
   * - north end of the east arm
     - 3.32 um inside
     - 679 um
   * - south side of the notch (y = 680.4 um)
     - 2.68 um inside the L
     - the whole notch, 4444 um
   * - east side of the notch (x = 4443.84 um)
     - 2.0 um inside the L, strap ends only
     - none

The kit's TM2.bR asks 5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for over 50 um, in straps and rings too. A chip
TopMetal2 line wider than 5 um that runs along one of these edges must therefore
stay 0.1 um outside the south edge, 1.68 um beyond the north end of the east arm
and 2.32 um into the notch from its south side. The core pair's own grid in the
notch is bound by the last of these.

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
     - 0.27% (r13)
   * - top
     - 1.0%
     - 0.38% (r14)

The bank's drop is judged with ideal supplies on its TopMetal1 pins and the
top's with the feed points along the south and east edges.


Partition abstract and timing views
===================================

The bank's abstract is written from its routed database. Its signal pins are
0.62 um boxes on Metal3 and Metal4 at one place, 0.84 um apart on the east and
west edges, so a pin is reached in its preferred direction in R0 and in R270.
Its TopMetal1 supply pins run to the outline, so the top's straps and its south
edge stubs meet them. The r13 abstract carries the antenna figures of every
signal pin, the gate and diffusion areas behind it and the metal inside the bank
that it reaches. The top still places a diode beside every connected bank input
and beside every gate that a bank output drives, as it did while the abstract
carried none.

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

The bank partition is signed off: the release run's sign-off of its final GDS
says SIGNOFF PASS, and so does the release check with nothing open (r16). Its
GDS, abstract and timing views are the hand-off views. The top's sign-off run in
the release says SIGNOFF OPEN: it passes every check of timing, layout, DRC,
LVS, IR drop, power, coverage, mutants and the levels, and its drain goal stays
open, so the release check fails it:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - goals, drain rate
     - 2.20 cycles per line, against at most 2.0
   * - goals, request rate
     - met: 100.0% in the sign-off workload run
   * - mutants
     - met: 93.3% of the main draw and 80% of the control draw caught

The top's DRC keeps each bank instance as a black box, checked by the bank's
own passing run, so the top must be signed off after the bank. The kit's extra
DRC rules are left out at both levels, as they are at a release of a block of
over 10,000 cells.


Known limits
============

- The sign-off workload run gives a request rate of 100.0% and 2.20 ``clk``
  cycles per drained line (r16). Eight other seeds of the workload gave 99.6 to
  100% and 2.12 to 2.31 (r12). The core pair sees a shortfall as
  ``core_req_ready`` low.
- The load latency is 8 cycles from every bank, minimum and maximum, in the
  latency run.
- Flat timing across both levels on the sign-off parasitics meets setup by
  0.162 ns and hold by 0.037 ns in the functional mode, and every bus of the bus
  plan has at least 1.28 ns of setup slack and 0.045 ns of hold (r14, equal in
  the release run r16).
- The outline is fixed at RTL freeze: the bank is 1870 x 640 um at 53.8% of
  its core, and the top's corner region 1314.32 x 680.4 um at 53.2%, in a
  bounding box of 5124.48 x 4494.42 um (r13, r14).
- The kit's SRAM layouts hold Metal1 pin labels off the 5 nm grid. A check of
  the top that looks inside the banks and their SRAMs with the kit's offgrid
  rules reports 17,408 of them, all inside the two SRAM macros (r16). Sign-off checks
  each SRAM as the kit's black box, so a chip-level check must treat them the
  same way or waive the kit's labels.
