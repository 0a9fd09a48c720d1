Release 1.2: write QoS as a functional ECO on the routed 1.1 top
=================================================================

Release 1.2 adds a programmable AWQOS with an urgent level. The RTL change is a
patch (``eco/rtl.patch``): a register QOS at 0x48, a registered urgency read in
STATUS bit 15, and an AWQOS register loaded with the rest of AW. The banks and
the frozen 1.1 top are rebuilt by ``make`` from the frozen sources, and the ECO
runs on the routed and filled 1.1 top (``make eco-final``). The layout figures
below are those of the release run at the end of this record, which gave the
same ECO layout as the working build.

Changed cones
-------------

Synthesis of the patched RTL with the frozen script gives 25,109 cells against
24,973 and 18 more registers, but the whole netlist is restructured (the counts
of most cell types move by tens), so it can't replace the routed one. The cone
report compares every register input, bank input and output port of the two
netlists on random vectors and finds 72 changed points: the 18 new registers'
inputs, ``csr_rdata`` bits 0 to 11 and 15, ``csr_err`` and the four
``m_axi_awqos`` ports, which were tied low. Their whole fan-in cones hold 647
gates and the 18 registers, 665 cells::

   changed points 72, new instances 18, removed instances 0, cone gates 209,
   nets taken from the routed top 113, cells of the whole resynthesized cones 665

The first cut matched a cone net to a net of the 1.1 *synthesized* netlist by
the name of its driver. Equivalence then failed on 16 registers: the routed top's
repair had moved an inverter, so the routed ``_22759_`` computed the complement of
the synthesized one. Cones are now matched against the routed netlist itself.
A second cut took a register's data input for its output, where the register's
enable was nearly never true on the vectors; a match must now read the same
registers and ports, and functions of up to 16 of them are compared by their
whole truth table, which also took the address decodes of ``csr_addr`` from the
routed top (Q3 of the design review).

The ECO
-------

``flow/stq_top/eco.tcl`` adds the copy, reconnects the changed points, sweeps
what they left without loads, places only new cells, hangs the new registers on
clock, reset and scan enable leaves, stitches them into their chains and routes
the touched nets again. The router took the incremental change:
``global_route -start_incremental`` before the edits and ``-end_incremental``
after them, then one ``detailed_route``, which left no violation::

   [INFO DRT-0199]   Number of violations = 0.
   eco: nets rerouted: 560
   eco: timing after routing: setup 0.543 ns, hold 0.087 ns
   eco: timing after repair: setup 0.543 ns, hold 0.139 ns

(router's extraction; the frozen top reads +0.543 and +0.144 ns there). The
repair runs because two endpoints were below the 1.1 repair's hold margin of
0.1 ns. It added 9 hold buffers, with every start cell and untouched net
held. Working builds on the way failed as follows, each mended
before the next:

.. list-table:: ECO builds, sign-off of the ECO configuration (``--only`` without bench, decks and power)
   :header-rows: 1

   * - Build
     - Setup (ns)
     - Hold (ns)
     - Cells added, removed, moved
     - What failed, and the fix
   * - nets matched by driver name
     - -
     - -
     - -
     - ``equiv`` failed on 16 registers; match against the routed netlist
   * - routed matching, repair with no margin
     - -0.009
     - +0.008
     - 341, 162, 0
     - AWQOS inputs behind an inv_1 that went from 1 to 5 loads; a new
       register port read with no input buffer; 70 nets without parasitics,
       since new register names lacked the escapes of the database's names
   * - repair to the 1.1 margins
     - +0.446
     - +0.136
     - 419, 162, 0
     - passed, but the repair had moved 35 start cells and split 69 tie
       cells of the far banks' feedthroughs; start cells locked and
       untouched nets held
   * - buffers beside weak shared drivers
     - +0.446
     - +0.136
     - 419, 162, 0
     - the review's Q2: new registers on leaves of clock gates, 0.41 to 0.47
       ns early, 15 delay cells on AWQOS
   * - register leaves only, truth tables, the hclk chain mended
     - +0.450
     - +0.140
     - 314, 118, 0
     - kept

Release 1.1 reads +0.452 and +0.140 ns at sign-off, so the ECO costs 2 ps of
setup and no hold. Of the 314 cells added, 209 are copied gates (among them
the tie of ``csr_wdata[11]``, a register without a reset), 18 the new
registers, 73 buffers beside weak drivers of shared nets, 4 clock leaf twins,
1 the input buffer of ``ahb_hwdata[11]`` and 9 the repair's hold buffers. 118
gates of the old cones were removed. No start cell moved or was resized.

Scan
----

The new flip-flops went into chains 0 to 4 beside the flip-flops nearest them.
Reading the chains for this showed that the 1.1 stitch had put the two ``clk``
flip-flops of the register request's synchronizer into the ``hclk`` chain
(Q7). The scan trace now reports a chain that passes between clocks::

   FAIL chain 4: passes from hclk to clk at u_ahb_slave.csr_req$_DFF_PN0_ -> u_csr.u_req_sync.first$_DFF_PN0_
   FAIL chain 4: passes from clk to hclk at u_csr.u_req_sync.q$_DFF_PN0_ -> u_ahb_slave.csr_wdata\[4\]$_DFFE_PP_

on the 1.1 layout, which ``make check-own`` reports as notes, and the ECO moved
the pair to a ``clk`` chain, changing scan connections only. On the ECO the
chains hold 4522, 4565, 4537, 4509 and 65 flip-flops, every one on its own
clock, and the scan shift simulation passes 64 bits through each.

Release run
-----------

We cloned main at a929e32 into an empty folder beside the project, linked
``build/`` to an empty folder and ran ``make signoff`` with an empty HOME. It
rebuilt the bank, the 1.1 top and the ECO, signed off all three and ran the own
checks on both tops. Every check passed except the ECO's ``record``, which had
no figures yet::

   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL stq_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The ECO's figures were recorded from that build (``--record`` on the checks
that give them), and ``signoff run --release`` on the same build gave SIGNOFF
PASS on all three configurations. An earlier clean-clone run of 3eed866, with the
locked testbench on the ECO, gave the same layout to the cell and the same slack.

Results
-------

.. list-table:: Release 1.1 against release 1.2 (release runs r23 and this one)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup, sign-off, functional mode
     - +0.452 ns
     - +0.450 ns
   * - hold, sign-off, fast corner
     - +0.140 ns
     - +0.140 ns
   * - flat timing, functional: setup, fast hold
     - +0.482, +0.076 ns
     - +0.473, +0.090 ns
   * - flat timing, shift: setup, fast hold
     - +0.937, +0.076 ns
     - +0.812, +0.090 ns
   * - corner region, utilization check
     - 53.6%
     - 53.9%
   * - cell area of the top
     - 622,702 um2
     - 625,870 um2
   * - power, IR drop of the top
     - 121.6 mW, 0.40%
     - 121.8 mW, 0.40%
   * - frozen figures
     - -
     - 314 added, 118 removed, 0 resized, 0 moved, 794 nets rerouted

The flat timing goals of the ECO (+0.432 and +0.026 ns, 1.1's less 50 ps) were
seen to fail with goals set above the figures (``FLAT_GOAL_func="0.9 0.5"``)::

   FAIL mode func corner slow setup: wns 0.473 ns under the goal of 0.9 ns
   FAIL mode func corner fast hold: wns 0.09 ns under the goal of 0.5 ns

Not checked: no own check counts copied gates that a routed net still computes,
and the urgency register's reset can't be seen at the ports, since the level's
reset value keeps the queue from being urgent (the testbench's notes).
