# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level of release 1.2 (run r24): the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)
![Routed bank partition of releases 1.1 and 1.2 (run r23): the index SRAMs in the north row, the line SRAMs in the south row, the port edge on the east, the far edge on the west, and the feedthrough nets and repeaters highlighted](doc/images/stq_bank.png)

**Release 1.2 is commit a929e32.** It is release 1.1 with a programmable AXI4 write QoS: a register QOS
(0x48) holds a normal and an urgent AWQOS value and an urgent level against the number of intervals in use, STATUS
bit 15 reads the urgency, and every write carries the value of its urgency (`doc/interface.rst`, Write QoS). In
1.2 the change was a functional ECO on the routed 1.1 top. Main now works toward release 1.3, a full-layer spin of
both levels with the write QoS in the RTL and spare cells for metal-only ECOs; the table below still gives the
release 1.2 figures (run r24). To build an earlier release, check out its commit into a clean clone and run
`make signoff` there: 1.2 is a929e32 (`make handoff` gives its views, the top's from the ECO database), 1.1 is
1f3516c and 1.0 is af98234.

What changed from 1.1: the QOS register and AWQOS; 314 cells added to the top (209 copied gates, 18 registers, 73
buffers beside weak drivers of shared nets, 4 clock leaf twins, an input buffer and 9 hold buffers) and 118
removed, none of the 1.1 layout moved or resized, 794 nets routed again; the two `clk` flip-flops of the register
request's synchronizer left the `hclk` scan chain, where the 1.1 stitch had put them with no lockup latch; the own
scan trace now fails on a chain that changes clock.

| Target (specification) | Limit | Measured, release 1.2 | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0; ECO goal 1.1's less 50 ps | bank +0.742 ns; top +0.450 ns in func (1.1: +0.452) | r24 |
| Hold at the fast corner | slack at least 0; ECO goal 1.1's less 50 ps | bank +0.134 ns; top +0.140 ns (1.1: +0.140) | r24 |
| Flat timing across both levels, sign-off parasitics | slack at least 0; ECO goals +0.432 and +0.026 ns | func setup +0.473 ns, hold +0.090 ns (1.1: +0.482, +0.076); shift setup +0.812 ns, hold +0.090 ns; every bus of the bus plan positive | own check, r24 |
| ECO: cells added, start cells moved | at most 665 (the whole resynthesized cones), none | 314 added, 118 removed, 0 moved, 0 resized | r24 |
| Utilization of each partition | 52% +- 2 | bank 53.2% of its core; corner region 53.9% (1.1: 53.6%) | own check, r24 |
| Outline (release 1.1 caps) | bank at most 1,346,400 um2, top box at most 24,300,000 um2 | bank 1870 x 696.36 um (1,302,190 um2); top 5317.92 x 4551.12 um (24,202,492 um2), kept by the ECO | r24 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.00 um and 29.82 um to the corner region | r23 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r24 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r24 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.14%, top 0.40% | r24 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank, also while the probed bank's walk or clear runs | latency run and `make check-probe` on the 1.2 RTL, r24 |
| Sustained request rate | at least 99.9% | 100.0% in the sign-off run | r24 |
| Drain rate | at most 2.0 cycles per line | 1.84 in the sign-off run; 1.68 to 1.91 over nine seeds on the 1.1 RTL, which the ECO does not change in the drain | r24, r21 |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 13,192 at synthesis; top's own 25,109 at synthesis of the patched RTL (24,973 in 1.1) | r24 |
| DRC and LVS | clean, no waiver | clean at both levels and on the ECO (main and back-end rules) | r24 |

## Status

The RTL of release 1.2 is that of commit 0d8175f with the write QoS patch applied (the bank's is unchanged since
74680f3), and main now holds exactly that RTL and the locked testbench, which includes the QoS runs. The figures above come from the release run of
commit a929e32 (r24); later commits change only documents, records and pictures. `runs/signoff.csv` holds the
recorded figures of the three configurations. `signoff/pending` is empty. The testbench files other than the
throughput accounting are locked with the limits, and `signoff run --only lock` compares them.

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) with the write QoS and the cycles of its
  urgency, the design review table with every finding and its covering run, among them the review of the 1.1 plan
  (C1 to C8) and of the 1.2 change (Q1 to Q8), and the integration notes.
- Both protocol models follow the 1.1 line supply and run clean with `make model`; each counterexample they found
  is a case in `tests/cases/` (r21). They leave out the park markers and the drain's yield limit, among what their
  notes list. The write QoS is no protocol, and is not modelled.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of twelve runs that all pass
  under the sign-off command, with coverage met at both levels and on the ECO, and the routed netlists passing every
  run. The patched testbench checks AWQOS of every write against the reference model and adds four QoS runs inside
  the twelve run names; the locked part of each run draws the same numbers as the locked testbench (r24).
- Every case that the traces run can replay runs under the sign-off command, as one extra bench of each
  configuration with a run per case.
- All three configurations: SIGNOFF PASS in `signoff run --release` on the release build (r24). The ECO keeps
  release 1.1's margins within 2 ps of setup and no loss of hold at the top, and within 9 ps in flat timing.
- The ECO's frozen items (ports, pins and their order, outline, placement, clock tree) hold, with the new
  registers, their clock leaf twins and the removed gates listed in `signoff/stq_top_eco_frozen.toml`.
- The drain goal and the request-rate goal in the sign-off run and on each of the nine seeds of `make throughput`
  on the 1.1 RTL (r21, r23).
- Load latency 8 from every bank, also while the probed bank's drain walk, sweep walk or clear engine runs
  (`make check-probe`, on the 1.1 and the 1.2 RTL, r24).
- The power-up state: the workload from many random start states gives the same port traces cycle by cycle
  (`make check-powerup`, on both RTLs, r24).
- The own checks on both tops, each seen to fail on a bad input: scan shift through all five chains of the top
  and four of the bank (chains held to one clock on 1.2), the four-state reset run on RTL and netlists, flat timing
  across both levels on the sign-off parasitics (with the ECO's goals on 1.2), clocks, skew and utilization, no
  shape in the notch, TopMetal2 spacing, the power-up traces and the load latency during a walk.
- The hand-off views of release 1.2: `make handoff` wrote all 24 of them and the MANIFEST on the release build,
  the top's from the ECO database (list in the integration notes).
- CI (`.ci/run`) as described below.

Open:
- Mutant survivors, all in logic that release 1.2 does not change. The top's and the ECO's draws are the same
  (27 of 30, control 17 of 20): a counter bit that needs 2^25 events and a clear-done term in one bank (arguments),
  a reset stage's test bypass and a clear that turns urgent late (port cases in `tests/cases/mutant_ports`), a probe
  flag left unreset (proof) and a marker bit of the index (cycles only). The bank's draw in the release run is 26 of
  30 (control 18 of 20): a map's clock gate held on and the drain queue count left unreset, settled as in r20, the
  index enable held on (proof), and three without a directed case yet, a flight term of the drain's line count, a
  stuck bit of its yield count and a retired term of the store queue's full flag. No drawn mutant fell in the QoS
  logic; three fault patches in `tests/cases/qos_faults` stand for it. Mutant 103 of the 1.1 top draw (a CANCEL
  that clears another interval's owed report) is caught only by an extra bench, which does not count at a release.
- Extra benches judge only the testbench's verdict; the review monitor's counts, the probe latency table and the
  mutant port differences still show through their own scripts. Some model traces no longer reach their state on
  the RTL and pass without showing their fault.
- The C1 deadlock of the review was shown by the message model and by a fault patch, not on the RTL of r19, whose
  next walk starts four cycles after the last line read (r21). C3 shows only at the bank's report, since the tracker
  ignores a late report. The directed cases of C2 and C6 show their faults only in the review monitor's counts (lost
  write rate, index reads of a blocked walk), not at the ports of `stq_top` (r23).
- No own check counts copied gates of the ECO that a routed net still computes (Q3), and the urgency register's
  reset can't be seen at the ports.
- The kit's extra DRC rules are left out at all levels, as they are at a release of a block of over 10,000 cells.

## Building and testing

The test command is `bash .ci/run`. It runs the testbench, coverage and mutants through the sign-off command on both
levels, the bank partition's flow through placement with its floorplan and scan check, the equivalence proof of that
netlist against the RTL, and the early constraint checks of both levels.

| Goal | What it does |
|---|---|
| `make bench` | the testbench, coverage and mutants on the RTL of both levels, judged by the sign-off command |
| `make ci` | the steps of `.ci/run` |
| `make bank-views` | the bank from RTL to GDS, its abstract and a timing view per corner |
| `make top-final` | the top from RTL to GDS, with the four bank instances |
| `make handoff` | both levels built, then every hand-off view in `build/handoff/` (see the integration notes) |
| `make signoff` | both levels rebuilt to GDS and signed off, then the own checks |
| `make check-own` | scan shift, four-state reset, flat timing, clocks and utilization, notch, TopMetal2 spacing, power-up traces, load latency during a walk |
| `make bank-outline`, `make top-outline` | the outlines that the placed bank and top ask for at 52%, against the settings |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
| `make throughput` | the workload run on seeds 1 to 9 with its cycle accounting, summed up in `build/throughput/summary.txt` |
| `make bank-area` | the bank's cell area by unit and kind, from its final DEF or a synthesized netlist |
| `make bank-image-routed` | the picture of the routed bank in `doc/images/stq_bank.png` |

The project needs the IHP SG13G2 kit, OpenROAD-flow-scripts, KLayout and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. The team's synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. All results go to
`build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the protocol models |
| `constraints/` | the constraints of both levels, by mode |
| `flow/` | floorplan, grid, scan, clock, repair and routing scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `scripts/` | the own checks |
| `tests/cases/` | model counterexamples, directed cases and the bad inputs that each own check fails on |
| `doc/` | the plan (specification), the interface, the design review and the integration notes |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the team's own tools |
