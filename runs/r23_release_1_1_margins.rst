Release 1.1 margins: routed bank repair, write master next state, far reset chains
==================================================================================

The release build of r22 signed off both levels but kept less setup slack than
release 1.0: +0.574 ns in the bank against +0.679 ns, +0.020 ns at the top
against +0.171 ns, and +0.072 ns in flat timing against +0.162 ns. Three causes
were found in the sign-off reports and mended, and both levels were then rebuilt
from a clean clone and signed off again. The RTL of the bank is unchanged.

Bank: repair on the routed layout
---------------------------------

The bank's worst path was the read of line SRAM 0 into the drain's output
register, through the select between the SRAM and the skid register::

   u_line.g_macro[0].u_line.u_macro/A_DOUT[19]   5.6025   6.7487 ^
   rebuffer5525/Y (sg13g2_inv_4)   217 fF         0.2309   7.0851 ^
   remap7230/Y (sg13g2_a21oi_1)                   0.6594   7.7445 v
   remap7282/Y (sg13g2_a21oi_1)                   0.2714   8.0159 ^
   slack +0.5736

The flow's last timing repair reads global-route wires, and a one-size gate
after a long loaded wire was left in place. The bank's detailed-route hook now
extracts the routed bank with the kit's rules and repairs it there, then routes
again (``tools/bank_route_repair.tcl``). Sign-off read this repair about 0.1 to
0.17 ns worse than the flow's own extraction, so the margin is large.

The router first refused to repair: it counted 939 opens, the second pin layer
of every port, which the pin vias join only after routing, and repairs nothing
on a route that far from closing. The vias now come before the repair and again
after it. A second pass still left 288 overlaps on the west feedthrough
outputs, whose wire runs through the pin box, where the via's stub was laid back
over the wire to the box's centre. The via now sits where the wire enters the
box if it fits there.

.. list-table:: Bank at sign-off, functional mode (``--only slack,electrical``, working build)
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - release build of r22
     - +0.574
     - +0.095
     - line SRAM 0 to ``u_drain.drn_data[19]``
   * - routed repair, 0.85 ns in hand
     - +0.674
     - +0.134
     - line SRAM 0 to ``u_drain.drn_data[24]``, an inv_4 into 315 fF
   * - 1.0 ns in hand
     - +0.734
     - +0.134
     - ``u_in.drain_read_pointer[1]`` to ``u_drain.walk[1]``, 25 levels
   * - 1.2 ns in hand, area per period 10
     - +0.742
     - +0.134
     - the same, kept

The last row is kept. The walk path is logic, and the repair reports that it
can't shorten it further. The bank's cells grow from 374,470 to 377,220 um2
and the core goes from 53.0% to 53.2% by the utilization check.

Top: the AXI ready into the write master
----------------------------------------

The top's worst path ran from ``m_axi_awready`` (input delay 3.75 ns) through
``out_free``, the issue, the slot pop and refill, the next slot and overflow
state and the reservation loop into ``u_axi_wr.grant_first``, 21 logic levels.
The write master now forms its next state for both outcomes, no line leaving
its slot and the picked line leaving, and the AXI ready only selects between
the two at the registers. The beat registers take a beat chosen ahead of the
ready, which only enables them. The machine is the same cycle for cycle: the
release 1.1 and the new module were proved equal with their registers matched
by name (``tests/cases/proof_axi_next_state``, 2739 signals), and a patch that
fills an overflow entry by the wrong outcome fails that proof. The workload run
of ``make throughput`` gives the figures of r21 on all nine seeds (drain 1.84
1.88 1.91 1.91 1.91 1.89 1.90 1.84 1.68 cycles per line, request rate 100.0%).

At the top's placement the worst clock-group path went from +0.23 to +0.68 ns
(flow timing at the slow corner, ideal clock), and synthesis grew by 70 cells
and 3,590 um2. The sign-off command's mutant run of the top redrew only mutants
of the write master, all caught, with the same seven survivors as r22, two of
them under new numbers (5 to 4, 98 to 99).

Top: the core reset to the far banks
------------------------------------

With the write master mended, the worst path became the recovery of the far
south bank's reset stage (``g_bank_reset[0].u_stage``), between +0.12 and +0.51
ns from one build to the next. Repair had buffered the 3.4 mm from
``u_reset_core`` as two interleaved chains of buf_8, buffers in pairs a few
microns apart, with detours up and down the channel, 5.3 ns in 52 buffers. The
reset stage hook now clears each stage over 2 mm from its source through a chain
of its own, buf_16 at about 400 um along the shortest path that avoids the banks
and the closed inner margins, which repair leaves as built. The far south bank's
chain runs in the south arm's outer margin (12 buffers over 4,433 um) and the
far east bank's (``u_bank3``) in the east arm's (6 over 2,328 um). A first version took the
shorter way over the near bank's closed inner margin, from which legalization
moved one buffer to the other side of the arm.

.. list-table:: Top at sign-off, functional mode (``--only slack,electrical``, working build)
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - release build of r22
     - +0.020
     - +0.139
     - ``m_axi_awready`` to ``grant_first[1]``
   * - the bank repaired as above, same RTL
     - +0.117
     - +0.134
     - core reset to ``g_bank_reset[0]``, 52 buffers
   * - write master next state for both outcomes
     - +0.427
     - +0.135
     - ``m_axi_awready`` to ``slot_data[2][89]``; the reset path +0.505
   * - reset chains to the far stages
     - +0.409
     - +0.135
     - ``m_axi_wready`` to ``slot_data[2][79]``
   * - chains clear of the closed margins
     - +0.452
     - +0.140
     - ``m_axi_awready`` to ``m_axi_wdata[118]``; worst recovery +2.18

Release run
-----------

We cloned main into an empty folder beside the project, linked ``build/`` to an
empty folder and ran ``make signoff`` with an empty HOME (commit 1f3516c; the
bank ran from 9eb9b58, whose bank inputs are the same). Every check of both
levels passed except ``record``, whose figures were those of r22, and the top's
``levels``, which reads the bank's run::

   SIGNOFF FAIL stq_bank (not signed off): 29 passed; failed: record
           fail setup_slack_ns: 0.74215, recorded as 0.57359 (within 0.15)
   SIGNOFF FAIL stq_top (not signed off): 29 passed; failed: levels, record
           fail setup_slack_ns: 0.45246, recorded as 0.020465 (within 0.15)

The record of both levels was renewed from that build with ``--record`` on the
checks that give the recorded figures, and ``signoff run --release`` on the same
build gives::

   SIGNOFF PASS stq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of ``make signoff`` passed: scan shift through the top's five
chains (4520, 4550, 4535, 4509 and 66 flip-flops) and the bank's four (814, 820,
817, 814), the four-state reset runs on RTL and netlists, flat timing, clocks
and utilization, the notch (0 shapes), TopMetal2 spacing (0 pairs under 5 um),
the power-up traces and the load latency during a walk. ``make handoff`` wrote
the 24 views and the MANIFEST, and both layout pictures were renewed from this
build.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - First 1.1 build (r22)
     - Release 1.1 (r23)
   * - setup, bank and top (sign-off)
     - +0.679, +0.171 ns
     - +0.574, +0.020 ns
     - +0.742, +0.452 ns
   * - hold, bank and top
     - +0.044, +0.133 ns
     - +0.095, +0.139 ns
     - +0.134, +0.140 ns
   * - flat timing, functional mode (setup, fast hold)
     - +0.162, +0.037 ns
     - +0.072, +0.095 ns
     - +0.482, +0.076 ns
   * - flat timing, shift mode
     - +0.387, +0.037 ns
     - +0.364, +0.109 ns
     - +0.937, +0.076 ns
   * - utilization, bank core and corner region (own check)
     - 53.7%, 53.2%
     - 53.0%, 52.3%
     - 53.2%, 53.6%
   * - cells at synthesis, bank and top's own
     - 11,133, 18,700
     - 13,192, 24,903
     - 13,192, 24,973
   * - static IR drop, bank and top
     - 0.27%, 0.38%
     - 0.14%, 0.41%
     - 0.14%, 0.40%
   * - power at the workload, bank and top
     - 23.6, 119.3 mW
     - 22.5, 121.6 mW
     - 22.5, 121.6 mW
   * - top's clock tree, slow corner (own clock report)
     - 2.22 to 2.38 ns
     - 3.47 to 3.81 ns
     - 2.56 to 2.90 ns

The flat worst setup path in the functional mode is now inside the write
master, ``over_intv[1][0]`` into ``slot_data[3][39]`` (+0.482 ns), and the flat
fast hold is the output path of ``core_rsp_hit[0]`` (+0.076 ns). Every bus of the
bus plan keeps positive slack, the drain from the far south bank least (+0.781
ns). The top's tree came out about 0.9 ns shorter than in r22 from the same
settings, since the tree builder works on a different placement.

Review cases
------------

The review cases' E3c patch (``tests/cases/review_faults``) turned out not to
apply to the release RTL. It had been made from an RTL before release 1.1's last
changes (2077cd0), so its three rows had not been replayed on the RTL that was
released in r22. It was made again from the RTL of commit 0d8175f and gives the
same E3c files. Two directed cases were added for the findings C2 and C6, each
with a one-line fault patch, and the whole script then passes::

   c2_later_overflow  RTL: interval 0 written at cycle 178, 0 crowded cycles
                      later bank takes the last entry: cycle 189, 13 crowded cycles
   c6_blocked_walk    RTL: walk blocked 81 cycles, 0 index reads, 3 of 3 stores written
                      claim rule taken out: 80 index reads, 0 of 3 stores written
   PASS: every case passes on the RTL, and each other input gives its expected verdict

Neither fault patch changes a testbench verdict, so both faults show only in
the monitor's counts, not at the ports of ``stq_top``.

The index-read proof (``tests/cases/proof_index_read_use``) had refused its bad
input only as undecided on the 1.1 RTL. A bad input now first meets a BMC search
of 80 steps from reset, which refutes each of three bad inputs with a
counterexample: the load's write enable during the initial clear (step 6, 8 s),
a store decision a cycle early (step 68, 68 s) and the walk's and clear's reads
left out of the index enable (step 69, 34 s). The RTL still passes k-induction
and pdr in about 7 s.

Not run
-------

The kit's extra DRC rules are left out at both levels, as in release 1.0. The
proof of the write master covers the RTL only. The netlists are covered by the
sign-off command's equivalence check, as before.
