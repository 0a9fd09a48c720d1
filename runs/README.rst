Runs
====

One row for each run that decided something. Setup figures are at the slow
corner, hold at the fast one. Stage figures come from the flow's own reports
unless the stage is "sign-off", which is the sign-off command's extracted
timing. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - bank
     - detailed placement
     - 0.00
     - 0.00
     - -0.36 (before the tree)
     - -
     - -
     - 8,823 cells at synthesis, 46.2% utilization
     - `r01_bank_trial_placement.rst`
   * - r02
     - top, stand-in bank
     - detailed placement, interface route of u_bank2
     - -0.27
     - -7.92
     - +0.05
     - 8 (before the tree)
     - 0 in the trial
     - 18,087 cells at synthesis, corner 1550.88 x 680.4 um
     - `r02_top_standin_placement.rst`
   * - r03
     - bank
     - sign-off (layout, timing, DRC, LVS)
     - +0.036
     - 0.00
     - +0.022
     - 47 at global route, 0 after detailed route
     - 0
     - 12,906 cells, 48.0% utilization
     - `r03_bank_route.rst`
   * - r04
     - top
     - GDS, sign-off timing
     - -0.160
     - -1.355
     - -0.049 (removal, shift)
     - 1 track at global route
     - 0 router violations
     - 18,104 cells at synthesis, corner 1314.32 x 680.4 um
     - `r04_top_route.rst`
   * - r05
     - testbench
     - bench, parking run
     - -
     - -
     - -
     - -
     - -
     - -
     - `r05_parking_marker.rst`
   * - r06
     - testbench
     - mutants, netlist runs
     - -
     - -
     - -
     - -
     - -
     - -
     - `r06_mutants.rst`
   * - r07
     - top
     - GDS, sign-off timing
     - +0.175 (func), -0.100 (shift)
     - -0.100 (shift)
     - +0.131
     - 1 track at global route
     - 0 router violations, deck not run
     - 18,088 cells at synthesis
     - `r07_top_rebuild.rst`
   * - r08
     - bank
     - GDS, whole sign-off
     - -0.087
     - -0.205
     - met
     - 0 after detailed route
     - unfinished
     - 14,589 cells, 51% utilization
     - `r08_bank_drain_beside_stores.rst`
   * - r09
     - bank
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.691
     - 0.00
     - +0.029
     - 4 at global route, 0 after detailed route
     - 0 (main and back-end rules)
     - 10,241 cells at synthesis, 52% utilization
     - `r09_bank_command_queues.rst`
   * - r10
     - top
     - GDS, whole sign-off, SIGNOFF OPEN (goals)
     - +0.349 (shift), +0.380 (func)
     - 0.00
     - +0.134
     - 0 after detailed route
     - 0 (main and back-end rules)
     - 18,392 cells at synthesis, corner region 53.5%
     - `r10_top_final.rst`
   * - r11
     - top, RTL at b6abc3d
     - workload run on nine seeds, cycle accounting
     - -
     - -
     - -
     - -
     - -
     - request rate 98.5% mean, drain 2.50 cycles per line
     - `r11_throughput_breakdown.rst`
   * - r12
     - top, redesigned RTL
     - workload run on nine seeds after each step
     - -
     - -
     - -
     - -
     - -
     - request rate 99.9% mean (seed 1 100.0), drain 2.21 cycles per line
     - `r12_drain_and_retirement.rst`
   * - r13
     - bank
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.679
     - 0.00
     - +0.044
     - 0 after detailed route
     - 0 (main and back-end rules)
     - 11,133 cells at synthesis, 53.8% utilization
     - `r13_bank_reclosure.rst`
   * - r14
     - top
     - GDS, whole sign-off, SIGNOFF OPEN (goals) after the mutant cases
     - +0.171 (func), +0.562 (shift)
     - 0.00
     - +0.133
     - 0 after detailed route
     - 0 (main and back-end rules)
     - 18,700 cells at synthesis, corner region 53.2%
     - `r14_top_reclosure.rst`
   * - r15
     - top, RTL copies of commit 65d799f
     - workload run on nine seeds for three hand-over variants, none kept
     - -
     - -
     - -
     - -
     - -
     - drain 2.14 to 2.18 cycles per line (mean), against 2.21 for the kept RTL
     - `r15_drain_handover.rst`
   * - r16
     - both, release 1.0 (commit af98234)
     - make signoff from a clean clone, make handoff, release runs
     - +0.679 (bank), +0.171 (top func)
     - 0.00
     - +0.044 (bank), +0.133 (top)
     - 0 after detailed route
     - 0 (main and back-end rules)
     - figures equal to r13 and r14
     - `r16_release.rst`
   * - r17
     - top, commit 70e8ad5 (RTL of 65d799f)
     - workload run on nine seeds, line supply by bank
     - -
     - -
     - -
     - -
     - -
     - drain 2.21 cycles per line, 3.24 in the 90 of 779 intervals mostly in one bank
     - `r17_line_supply_baseline.rst`
   * - r18
     - bank, release 1.0 layouts
     - cell area by unit and kind (final, placed, synthesis)
     - -
     - -
     - -
     - -
     - -
     - 325,805 um2 of cells without fill, 53.66% of the core, 3,982 um2 below 54%
     - `r18_bank_area.rst`
   * - r19
     - top, RTL variants of the bank's line supply and the write master
     - workload run on nine seeds for six variants, none kept; synthesis of both levels and bank placement of the last
     - -1.352 (bank synthesis, ideal clocks)
     - -
     - -
     - -
     - -
     - best drain 1.93 mean, 2.05 worst; its bank places at 55.98% of the core against 52.01%
     - `r19_line_supply_variants.rst`
   * - r20
     - top, RTL of release 1.0
     - directed cases and port traces of the timing-only mutant survivors of both draws; mutant run with an extra bench
     - -
     - -
     - -
     - -
     - -
     - control mutants 17 of 20 with the extra bench, 16 of 20 by the locked testbench
     - `r20_port_sharing_mutants.rst`
   * - r21
     - both levels, RTL of release 1.1
     - workload run on nine seeds for each design step, synthesis of both levels, protocol models, power-up and
       walk-latency checks
     - -
     - -
     - -
     - -
     - -
     - bank 13,197 cells and 259,942 um2 at synthesis; drain 1.68 to 1.91 cycles per line, request rate 100.0% on
       every seed
     - `r21_line_supply_design.rst`
   * - r22
     - both levels, release 1.1
     - sign-off of both levels, then the release run from a clean clone
     - bank +0.574, top +0.020 (sign-off, release run)
     - 0.00
     - bank +0.095, top +0.139
     - bank 28, top 9 at global route; 0 after detailed route
     - 0
     - bank 1870 x 696.36 um at 53.0%, corner region 1507.76 x 737.10 um at 52.3%
     - `r22_release_1_1_closure.rst`
   * - r23
     - both levels, release 1.1
     - routed repair of the bank, write master next state for both AXI ready outcomes, reset chains to the far
       stages, sign-off of both levels, then the release run from a clean clone
     - bank +0.742, top +0.452 (sign-off, release run)
     - 0.00
     - bank +0.134, top +0.140
     - 0 after detailed route
     - 0
     - bank 1870 x 696.36 um at 53.2%, corner region 1507.76 x 737.10 um at 53.6%
     - `r23_release_1_1_margins.rst`
   * - r24
     - top, release 1.2 (write QoS ECO on the routed 1.1 top)
     - cone report, ECO on the routed and filled 1.1 top, incremental and detailed route, repair of the ECO's own
       misses, sign-off of all three configurations, then the release run from a clean clone
     - top +0.450 (sign-off, release run; 1.1 +0.452)
     - 0.00
     - top +0.140
     - 0 after detailed route
     - 0
     - 314 cells added, 118 removed, none moved; corner region at 53.9%
     - `r24_release_1_2_qos_eco.rst`
   * - r25
     - bank and top
     - sign-off, release
     - +0.761 (bank), +0.479 (top)
     - 0.00
     - +0.105 (bank), +0.138 (top)
     - 0 after detailed route
     - 0
     - bank 52.4% in 185 rows, corner region 52.6%, with spares
     - `r25_release_1_3_spares.rst`
   * - r26
     - top
     - sign-off (first mended RTL)
     - +0.065
     - 0.00
     - +0.136
     - 0 after detailed route
     - -
     - corner region 52.4%
     - `r26_release_1_4_load_runs.rst`
   * - r26
     - bank and top
     - sign-off, release
     - +0.648 (bank), +0.580 (top)
     - 0.00
     - +0.093 (bank), +0.143 (top)
     - 0 after detailed route
     - 0
     - bank 52.8%, corner region 53.0%, with spares
     - `r26_release_1_4_load_runs.rst`
