===============================
humphreys-stq integration notes
===============================

humphreys-stq is delivered as one hard macro, ``stq_top``, an L of 5325.60 x
4558.68 um that wraps the core pair in its northwest notch. The top holds the
request port, the store bypass, the interval tracker, the AXI4 write master and
the AHB-Lite registers in its corner region, and four instances of the hardened
bank partition ``stq_bank`` in its two arms. Its function and ports are
specified in the humphreys-stq interface, and its floorplan, clocking and
budgets in the humphreys-stq plan.

This is release 1.3, a full-layer spin of both levels. Its function is that of
release 1.2, release 1.1 with the programmable AXI4 write QoS, which now stands in
the RTL, and both levels carry spare cells for a later fix in metal only. The
sections Changes from release 1.2, Changes from release 1.1 and Changes from
release 1.0 list what the chip sees of this. The status table of the README gives
every target against the release run's result, and the section Sign-off below
gives the state of both levels.


Hand-off
========

The hand-off is the top's GDS with its four bank instances, the abstracts and
timing views of both levels, their netlists, parasitics and constraints by mode,
and the budgets and bus plan, which stand in the sections Port budgets and Bus
plan of the humphreys-stq plan. ``make handoff`` builds both layouts
(``bank-views``, then ``top-final``) and writes every view into
``build/handoff/``, with a ``MANIFEST`` of the files and a ``README`` on how they
were made. ``make handoff-write`` writes the views again from layouts that are
already built, in under a minute on three threads. The views of releases 1.2 and
1.1 are made by ``make handoff`` in a checkout of their commits.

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
bounding box of 5325.60 x 4558.68 um, so the chip's placer must allow the core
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
   * - ``make bank-outline``, ``make top-outline``, ``make top-reset``
     - the bank's outline and the L derived from the placed levels, checked
       against the flow's settings, and the top's reset stages with their
       buffer trees and recovery slack
   * - ``make throughput``
     - the sustained workload on seeds 1 to 9 with a cycle accounting
   * - ``make model``
     - runs the protocol models, outside CI, in about seven minutes with their
       compilation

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
   * - north edge of the south arm, west from the inner corner (4581.12,
       744.66)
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
   * - east edge of the corner region, down from y = 727.02 um
     - ``ahb_*`` (20 ns period)
     - Metal3, 2.52 um
     - 9.0
     - 10.77
   * - east edge of the corner region, down from y = 340.2 um
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - Metal3, 2.52 um
     - 10.0 for the scan ports and ``hresetn`` and 2.5 for ``rst_n`` in shift
       (40 ns period), and 3.0 for the scan ports otherwise. The resets are
       bounded at 7.5 ns in the functional mode.
     - 29.77 for the scan ports and ``hresetn`` and 37.27 for ``rst_n`` in
       shift

The pins on the two inner edges stop one track short of the notch, because the
router takes the notch for an obstruction. The core pair's pins lie within 160
um of the inner corner. The pins keep their order, layers and pitches of release
1.0. The core, verdict, AXI4 and AHB-Lite pins are placed from the inner corner
and the east edge, so they moved with them, and the clock, reset and test pins
stay at y = 340.2 um and below. In the shift mode every functional port keeps
its functional budget. The slack that sign-off measured against each budget
stands in the section Port budgets of the humphreys-stq plan.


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
     - up to 50 MHz (20 ns), with no lower limit, asynchronous to ``clk``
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
       rises, 71 in the four-state reset check on the RTL (r21)
   * - ``hresetn``
     - four ``hclk`` cycles (80 ns)
     - the first AHB-Lite transfer is sampled at the third ``hclk`` edge after
       ``hresetn`` rises

Both resets are asserted asynchronously and released through two flip-flops in
their own domain. The synchronized core reset then passes one more flip-flop,
a reset stage, on its way to each region: ``u_reset_corner`` for the corner
region's logic, and one stage for the ``rst_n`` pin of each bank. The corner
region leaves reset at the third ``clk`` edge after ``rst_n`` rises, and
``m_axi_bready``, which takes the reset ahead of the stage, rises at that
edge. The banks release their stage's reset through their own synchronizer,
so bank logic leaves reset at the fifth edge. Each bank then clears its 64
index rows before ``core_req_ready`` can rise. In ``test_mode`` every
synchronizer and stage is bypassed and the resets act straight from their
ports.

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
a sharp edge. The table gives the figures of release 1.0 as built, from ``make
clock-figures`` on the r13 bank and the r14 top with sign-off's parasitics, in
the functional mode. Release 1.1's figures follow the tables. Arrival is taken midway between
early and late, as the port budgets count it, and the SRAM clock pins are left
out, because they are fed ahead of the registers on purpose (see Load probe
pipeline in the humphreys-stq plan).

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
In release 1.1 (r23, own clock report) the top's own registers are clocked at
2.556 to 2.902 ns (mean 2.827 ns) at the slow corner and 1.125 to 1.230 ns at the
fast one, the port registers skew by 0.415 ns, and the banks' clock pins see
0.908 to 1.090 ns, with 1.67 ns inside each bank.
For the chip the top is one clock sink at ``clk``, with about 2.8 ns of
insertion at the slow corner and 1.2 ns at the fast one, which the timing views
carry as the clock tree path of ``clk``. ``hclk`` drives only the 66 flip-flops
of the AHB-Lite front end, with 0.32 ns of insertion at the slow corner. The port
budgets count from the mean arrival at the top's port registers, so the chip
meets them when its own clock edge at those registers is the one that the core
pair, the checker and the memory controller see.


Scan chains
-----------

Scan chain i of 0 to 3 runs from ``scan_in[i]`` through chain i of ``u_bank2``,
``u_bank3``, ``u_bank1`` and ``u_bank0``, then through the top's own ``clk``
flip-flops of band i of the corner region, to ``scan_out[i]``. Chain 4 holds the
``hclk`` flip-flops alone, and no chain mixes the two clocks from release 1.2 on.
Chains 0 to 4 held 4211, 4237, 4233, 4161 and 66 flip-flops on the release 1.0
layout (r14), 16,908 in all, 4520, 4550, 4535, 4509 and 66, 18,180 in all, on the
release 1.1 layout (r23), and 4522, 4565, 4537, 4509 and 65, 18,198 in all, on
the release 1.2 layout (r24), 4584, 4572, 4588, 4561 and 67, 18,372 in
all, on the release 1.3 layout (r25), and 4570, 4596, 4604, 4550 and 67, 18,387
in all, on the release 1.4 layout (r26). On the release 1.5 layout they hold
4650, 4659, 4697, 4642 and 67, 18,715 in all (r27), with the spare flip-flops: 32
in each bank, whose chains hold 844, 846, 852 and 846, and 46 of the top's own,
two of them in chain 4. In releases 1.0 and 1.1 chain 4 also held the two ``clk``
flip-flops of the register request's synchronizer, with no lockup latch, so a
tester that pulses both clocks together can lose a bit there in shift. The 1.2
ECO moved them to a ``clk`` chain, and from release 1.3 the stitch keeps them
there.
No chain inverts its data. They shift at 25 MHz with ``scan_en`` and
``test_mode`` high.


Outline and notch
=================

The top is an L in a bounding box of 5325.60 x 4558.68 um (24.28 mm2) with its
origin at the southwest corner. Its outline is the polygon 0 0, 5325.60 0,
5325.60 4558.68, 4581.12 4558.68, 4581.12 744.66, 0 744.66 (um). The south arm
is 744.66 um high and the east arm 744.48 um wide. The notch, from (0, 744.66)
to (4581.12, 4558.68), 4581.12 x 3814.02 um, belongs to the core pair. No wire,
via, pin, cell or row of the top lies in it, which the notch check confirms on
the final layout. The abstract's size is the bounding box, and its
obstructions cover the L alone, so the core pair can be placed and routed in
the notch. The top's pins for the core pair and the checker lie on the two
inner edges within 160 um of the inner corner (4581.12, 744.66), as the table
in Ports of the top gives.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_bank0`` (far, south arm)
     - (20.16, 20.16)
     - 1870 x 703.92
     - R0
   * - ``u_bank1`` (near, south arm)
     - (1910.16, 20.16)
     - 1870 x 703.92
     - R0
   * - corner region
     - (3810.16, 0)
     - 1515.44 x 744.66
     -
   * - ``u_bank2`` (near, east arm)
     - (4601.28, 774.48)
     - 703.92 x 1870
     - R270
   * - ``u_bank3`` (far, east arm)
     - (4601.28, 2664.48)
     - 703.92 x 1870
     - R270

The banks of each arm stand 1890 um apart, 25 supply-pin pitches, with 20 um
between them. The south arm's near bank is 30 um from the corner region and
the east arm's 29.82 um, rounded down to the track grid. The top keeps at least
20 um between a bank and the outer edges.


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
0.22 um, on the release 1.0 layout (r14, ``make integration-figures``). The
chip must keep that strip free of its own metal, or take it as part of its
feed. The release 1.1 layout gives the same figures (r23).

The top's TopMetal2 straps are 2.2 um wide. Near the edges of the L they lie as
follows (``make integration-figures``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Nearest TopMetal2 strap, release 1.0 (r14)
     - Release 1.1
     - Release 1.3
   * - south edge
     - 4.9 um inside, along 3819 um
     - 4.90 um inside, along 3819 um
     - 4.90 um inside, along 3819 um
   * - north end of the east arm
     - 3.32 um inside, along 679 um
     - 4.02 um inside, along 735 um
     - 3.58 um inside, along 742 um
   * - south side of the notch (y = 680.4 um in release 1.0, 737.10 um in
       release 1.1, 744.66 um in release 1.3)
     - 2.68 um inside the L, along the whole notch
     - 2.68 um inside the L, along the whole notch
     - 2.68 um inside the L, along the whole notch
   * - east side of the notch (x = 4443.84 um in release 1.0, 4581.12 um in
       releases 1.1 and 1.3)
     - 2.0 um inside the L, strap ends only
     - 2.00 um inside the L, strap ends only
     - 2.00 um inside the L, strap ends only

The kit's TM2.bR asks 5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for over 50 um, in straps and rings too. A chip
TopMetal2 line wider than 5 um that runs along one of these edges must keep
5 um from the nearest strap. On the release 1.0 layout that meant 0.1 um
outside the south edge, 1.68 um beyond the north end of the east arm and
2.32 um into the notch from its south side, and the core pair's own grid in the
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
     - 0.25% (r25), 0.14% in release 1.1 (r23), 0.27% in release 1.0 (r13)
   * - top
     - 1.0%
     - 0.40% (r25), 0.40% in release 1.1 (r23), 0.38% in release 1.0 (r14)

The bank's drop is judged with ideal supplies on its TopMetal1 pins and the
top's with the feed points along the south and east edges.


Partition abstract and timing views
===================================

The bank's abstract is written from its routed database. It is 1870 x
703.92 um in release 1.3 (1870 x 696.36 um in releases 1.1 and 1.2, 1870 x 640
um in release 1.0). Its signal pins are
0.62 um boxes on Metal3 and Metal4 at one place, 0.84 um apart on the east and
west edges, so a pin is reached in its preferred direction in R0 and in R270.
They stack down from the highest track below the north edge in the same order
as before, so they moved up with that edge. Its TopMetal1 supply pins run to
the outline, so the top's straps and its south edge stubs meet them. Since
release 1.0 (r13) the abstract carries the antenna figures of every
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


Changes from release 1.4
========================

- A bank takes a store from its queue in every free index cycle instead of every
  other cycle. An allocation with no older version is one row write, a seeded
  one writes its merged row as its older version arrives, the index entry goes
  with the row write, and the next store's older version is read while the
  oldest store waits for its own (plan, Load probe pipeline). Stores alone,
  spread over the banks and offered in every cycle, are taken at 99.9% or more
  on every seed, also when each interval rewrites the lines of the one before.
- The bypass asks the banks to let their stores go first while ten or more of
  its entries are live (eleven in release 1.4).
- The ports, registers, bus widths and outline are those of release 1.4. The
  layout is a new full-layer spin of both levels, as the bank's netlist changed.


Changes from release 1.3
========================

- After 16 loads to one and the same bank taken at consecutive edges,
  ``core_req_ready`` is low for one cycle, so that a core pair that polls a word
  no longer holds that bank's stores and drain back (interface, Core requests
  and load answers). Polls spread over two banks or more see no change.
- Store-heavy traffic spread over the banks is taken at the full rate: the
  bypass asks the banks to let their stores go first while eleven or more of
  its entries are live, and it frees an entry a cycle sooner. The bank's
  request bus gains ``cmd_store_pressure``, so ``REQ_BUS_W`` is 85 and each bank
  has one more pin on its port edge and one more request feedthrough pair.
- The drain of a bank gives way to a full store queue for 128 cycles at most.
- The layout is a new full-layer spin of both levels in the outline of release
  1.3, with the spare cells placed by the same rules. The trial metal-only
  change of release 1.3 runs at commit 18af89e on that release's layout.


Changes from release 1.2
========================

- The layout is a new full-layer spin of both levels from the RTL. The function,
  ports and registers are those of release 1.2.
- The bank partition is 1870 x 703.92 um instead of 1870 x 696.36 um, two rows
  deeper, so both arms are 7.56 um wider, 744.66 and 744.48 um. The notch keeps
  its size, 4581.12 x 3814.02 um, and moves 7.56 um north with the south arm: its
  inner corner is at (4581.12, 744.66) instead of (4581.12, 737.10). The bounding
  box is 5325.60 x 4558.68 um instead of 5317.92 x 4551.12 um, and the corner
  region 1515.44 x 744.66 um. Pins placed from the inner corner or the east edge
  moved with them.
- Both levels hold spare cells: 16 modules of 23 cells in each bank, and 23
  modules of 23 cells and 9 strip modules of 7 cells in the top's corner region,
  margins and channels. Their inputs are tied, their outputs open, their
  flip-flops clocked by the tree and in the scan chains. See Spare cells.
- The scan chains keep their ports and their one clock each. Their lengths
  changed as given under Scan chains.


Spare cells
===========

A fix after tape-out can rewire the spare cells in metal only (plan, Spare
cells). Such a change keeps every cell, the fill and the power grid, and changes
Metal2 to TopMetal1 and their vias, with Via1 to reach the pins. The abstracts'
pins, the outline and the views' arcs stay unless the change touches a path that
crosses a level's edge, which a fix of the banks' or the top's control logic does
not. The chip then takes a new GDS of the top and, for a fix inside the bank, a
new bank GDS in the same place. A trial change of this kind was run on the
release 1.3 top, with one spare of every kind wired into real nets, and passed
its checks (r25).


Changes from release 1.1
========================

- A register QOS at offset 0x48 holds a normal and an urgent AWQOS value and an
  urgent level against STATUS.in_use. STATUS bit 15 reads the urgency.
  ``m_axi_awqos`` carries the urgent or the normal value, as the interface's
  section Write QoS specifies, instead of 0. The reset values keep AWQOS at 0 and
  the queue never urgent, so a chip that never writes QOS sees release 1.1.
- ``ahb_hwdata[11]`` is read, by the QOS write. Offset 0x48 answers OKAY instead
  of ERROR.
- The top's outline, pins, bank placement and clock tree are those of release
  1.1. The ECO added 18 flip-flops and the cells listed in the run record r24,
  and moved no cell of the 1.1 layout. The clock tree gained leaf buffers for
  the new flip-flops, each a twin of a leaf buffer on the same parent net.
- The scan chains keep their ports. Their lengths changed as given under Scan
  chains.
- The timing views, abstract, netlist and parasitics of the top are written
  from the ECO's database. The bank's views are unchanged.


Changes from release 1.0
========================

- The bank sends a line each cycle and the write master can take one from every
  bank each cycle, so the drain rate at the AXI4 port rises to one write every
  1.86 ``clk`` cycles of a draining interval on average (r21). The AXI4
  protocol, its fixed fields and the write order rules are unchanged.
- The bank partition is 1870 x 696.36 um instead of 1870 x 640 um.
- The L's bounding box is 5317.92 x 4551.12 um instead of 5124.48 x 4494.42 um.
  The arms are 737.10 and 736.80 um across instead of 680.4 um, and the notch
  is 4581.12 x 3814.02 um instead of 4443.84 x 3814.02 um, so its inner corner
  moves from (4443.84, 680.4) to (4581.12, 737.10). The core pair gets 137.28
  um more width and keeps its height.
- The corner region is 1507.76 x 737.10 um instead of 1314.32 x 680.4 um.
- The pins keep their order, layers and pitches, and those placed from the
  inner corner or the east edge moved with them.
- The core reset reaches each region through a reset stage of its own. The
  corner region leaves reset one ``clk`` edge later than in release 1.0 and the
  banks at the fifth edge instead of the fourth. ``m_axi_bready`` rises at
  the third edge after ``rst_n`` rises, as before, and ``core_req_ready`` rises
  71 cycles after ``rst_n`` within the same 80-cycle bound (r21).


Sign-off
========

The sign-off runs of release 1.5 are those of r27. Both levels give SIGNOFF PASS in
``make signoff``. The bank keeps +0.821 ns of setup and +0.093 ns of hold (release 1.4:
+0.648 and +0.093 ns), and the top +0.498 and +0.135 ns (release 1.4: +0.580 and
+0.143 ns). No target of the specification is open. ``signoff run --release`` fails
the mutant bar at both levels, 25 of 30 against 26, because only the locked testbench
counts there and the store side's new mutants are caught by the extra benches or show at
no port.

The top's DRC keeps each bank instance as a black box, checked by the bank's
own passing run, so the top must be signed off after the bank. The kit's extra
DRC rules are left out at both levels, as they are at a release of a block of
over 10,000 cells.


Known limits
============

- The sign-off workload run, with 45% stores, gives a request rate of 100.0%
  and 1.59 ``clk`` cycles per drained line on the release 1.5 RTL (r27). The
  nine seeds of the workload gave 100.0% on each and 1.51 to 1.75 cycles a line. With a
  request offered in every cycle and 40, 60, 80 and 100% stores spread over the
  banks the rate is 99.951% or more on each of 16 seeds, also when every
  interval rewrites the lines of the one before and with two stores a line
  (the plan, Reference model and testbench). The rate holds while intervals
  bring at most one new line every two requests, the pairing of one request
  per cycle with a drain of a line every two cycles. With a new line in nearly
  every request the drain cannot keep up, stores park and ``core_close_req``
  rises. The core pair sees a shortfall as ``core_req_ready`` low.
- A core pair that sends loads to one bank at 16 consecutive edges sees
  ``core_req_ready`` low for the next cycle, so a poll of one bank runs at 16 of
  17 cycles.
- The load latency is 8 cycles from every bank, minimum and maximum, in the
  latency run (r21).
- Flat timing across both levels on the sign-off parasitics meets setup by
  0.496 ns and hold by 0.101 ns in the functional mode in release 1.5 (r27),
  0.541 and 0.035 ns in release 1.4 (r26), 0.449 and 0.048 ns in release 1.3 (r25),
  0.473 and 0.090 ns in release 1.2 (r24), 0.482 and 0.076 ns in release 1.1
  (r23) and 0.162 and 0.037 ns in release 1.0 (r14).
- The outline is fixed: the bank is 1870 x 703.92 um at 53.9% of its core,
  0.1 point under the 54% that the utilization target allows, and the top's
  corner region 1515.44 x 744.66 um at 52.7%, with the spares counted, in a
  bounding box of 5325.60 x 4558.68 um (r27). The box is
  22,294 um2 under its cap of 24.3 mm2, so the bank can grow by no more row.
- The kit's SRAM layouts hold Metal1 pin labels off the 5 nm grid. A check of
  the release 1.0 top that looks inside the banks and their SRAMs with the kit's
  offgrid rules reports 17,408 of them, all inside the two SRAM macros (r16).
  Sign-off checks each SRAM as the kit's black box, so a chip-level check must
  treat them the same way or waive the kit's labels.
