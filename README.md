# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level of release 1.3 (run r25): the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)
![Routed bank partition of release 1.3 (run r25): the index SRAMs in the north row, the line SRAMs in the south row, the port edge on the east, the far edge on the west, and the feedthrough nets and repeaters highlighted](doc/images/stq_bank.png)

**Release 1.3 is commit 18af89e.** It is a new full-layer spin of both levels. The RTL is release 1.2's,
with the write QoS (a register QOS at 0x48, STATUS bit 15 and AWQOS, `doc/interface.rst`, Write QoS) now in the
RTL instead of an ECO, and both levels carry spare cells for a later fix in metal only (plan, Spare cells): 16
modules in each bank and 23 modules and 9 strip modules at the top. A module holds two scan flip-flops with
reset, two-input gates, AOI and OAI gates, a MUX2, XOR2 and XNOR2, inverters and a buf_8 with their own ties, and a
strip module in the top's margins and channels two buffers, two inverters and two gates. A trial
change on the routed top wired one spare of every kind into real nets with metal only and passed the frozen
base layers, routing, antenna, DRC, LVS, equivalence and timing checks (r25). The release run, `make signoff` from
a clean clone, gives SIGNOFF PASS at both levels and passes every own check, and `signoff run --release` gives
SIGNOFF PASS at both levels (r25).

What changed from 1.2: the QoS moved from the ECO into the RTL; the spare cells; the bank is two rows deeper
(1870 x 703.92 um), so both arms are 7.56 um wider and the bounding box is 5325.60 x 4558.68 um with the notch's
size kept; the base flow's scan stitch keeps every chain on one clock (finding Q7); the bank's repair keeps more
setup in hand before routing and leaves its feedthrough wires whole, and the top's routed repair keeps 0.6 ns.

Earlier releases stay buildable: check out the commit into a clean clone and run `make signoff` there (and `make
handoff` for its views). Release 1.2 is a929e32, whose `make handoff` writes the top's views from its ECO
database; 1.1 is 1f3516c and 1.0 is af98234.

| Target (specification) | Limit | Measured, release 1.3 | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0; goal 1.2's less 50 ps (bank +0.692, top +0.400 ns) | bank +0.761 ns (1.2: +0.742); top +0.479 ns (1.2: +0.450) | r25 |
| Hold at the fast corner | slack at least 0; goal 1.2's less 50 ps (bank +0.084, top +0.090 ns) | bank +0.105 ns (1.2: +0.134); top +0.138 ns (1.2: +0.140) | r25 |
| Flat timing across both levels, sign-off parasitics | slack at least 0; goal 1.2's less 50 ps in func (+0.423, +0.040 ns) | func setup +0.449 ns, hold +0.048 ns (1.2: +0.473, +0.090); shift setup +0.949 ns, hold +0.048 ns; every bus of the bus plan positive | own check, r25 |
| Utilization of each partition, spares counted | 52% +- 2 | bank 52.4% of its core (1.2: 53.2%); corner region 52.6% (1.2: 53.9%) | own check, r25 |
| Spare cells | plan, Spare cells | bank 16 modules, 368 cells, 5,429 um2; top 23 and 9 strip modules, 592 cells, 8,392 um2; farthest control register 254.6 um (bank) and 264.2 um (top) from a module, plan 300 um | own check, r25 |
| Outline (caps) | bank at most 1,346,400 um2, top box at most 24,300,000 um2 | bank 1870 x 703.92 um (1,316,330 um2); top 5325.60 x 4558.68 um (24,277,706 um2) | r25 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.00 um and 29.82 um to the corner region | r25 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r25 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r25 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.25%, top 0.40% | r25 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank, also while the probed bank's walk or clear runs | latency run and `make check-probe`, r25 |
| Sustained request rate | at least 99.9% | 100.0% in the sign-off run and on each of nine seeds | r25 |
| Drain rate | at most 2.0 cycles per line | 1.84 in the sign-off run; 1.68 to 1.91 over nine seeds (`make throughput`) | r25 |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 13,192 at synthesis; top's own 25,156 at synthesis | r25 |
| DRC and LVS | clean, no waiver | clean at both levels and on the trial metal-only change (main and back-end rules) | r25 |

## Status

The RTL of release 1.3 is that of commit 0d8175f with the write QoS of release 1.2 applied (the bank's is unchanged
since 74680f3), and the testbench is the locked one, which holds the QoS runs. The figures above come from the
release run of commit 18af89e (r25); later commits change only documents, records and pictures.
`runs/signoff.csv` holds the recorded figures of both levels. `signoff/pending` is empty. The testbench files other
than the throughput accounting are locked with the limits, and `signoff run --only lock` compares them.

Closed:
- The specification (`doc/plan.rst`) with its Spare cells section, the interface (`doc/interface.rst`), the design
  review table with every finding and its covering run, among them the reviews of the 1.1 plan (C1 to C8), the 1.2
  change (Q1 to Q8) and the 1.3 spare cells (S1 to S6), and the integration notes.
- Both protocol models follow the 1.1 line supply and run clean with `make model`; each counterexample they found
  is a case in `tests/cases/` (r21). They leave out the park markers and the drain's yield limit, among what their
  notes list. The write QoS is no protocol, and is not modelled.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of twelve runs that all pass
  under the sign-off command, with coverage met at both levels and the routed netlists passing every run.
- Every case that the traces run can replay runs under the sign-off command, as one extra bench of each level with
  a run per case. The bank's extra bench also binds a report-order check and a core-port stall check.
- Both levels: SIGNOFF PASS in `make signoff` from a clean clone and in `signoff run --release` (r25), within 50 ps
  of release 1.2's setup and hold at each level and in flat timing.
- Spare cells: the mix, number, places, tie-offs and cost derived in the plan, placed by the flow after global
  placement, kept through repair and routing, counted by kind in CI on both placed levels and checked on both
  final layouts (ties, open outputs, clock and scan enable, reach of the control registers and of a reset net with
  room); pictures in `doc/images/stq_bank_spares.png`, `stq_top_spares.png` and `stq_top_corner_spares.png`.
- The trial metal-only change (r25): one spare of every kind wired into real nets and a spare flip-flop made a
  copy of a CSR register, with no cell added, removed, moved or resized, passing frozen (base layers, ports, pins,
  outline), routing, antenna, DRC, LVS, equivalence, RTL, slack, electrical, clocks and crossings in a scratch
  configuration, and the spare check with the used spares set free. `flow/eco/metal_eco.tcl` is the start of the
  metal-only ECO stage (`make metal-signoff`).
- The drain goal and the request-rate goal in the sign-off run and on each of the nine seeds of `make throughput`.
- Load latency 8 from every bank, also while the probed bank's drain walk, sweep walk or clear engine runs
  (`make check-probe`).
- The power-up state: the workload from many random start states gives the same port traces cycle by cycle
  (`make check-powerup`).
- The own checks on both levels, each seen to fail on a bad input: scan shift through all five chains of the top
  and four of the bank (each chain on one clock; lengths in the integration notes), the spare check, the
  four-state reset run on RTL and netlists, flat timing across both levels on the sign-off parasitics, clocks, skew
  and utilization, no shape in the notch, TopMetal2 spacing, the power-up traces and the load latency during a
  walk.
- The hand-off views: `make handoff` writes all 24 of them and the MANIFEST (list in the integration notes).
- CI (`.ci/run`) as described below.

Open:
- Mutant survivors. The top's draw is 27 of 30 (control 17 of 20), as in release 1.2: a counter bit that needs 2^25
  events and a clear-done term in one bank (arguments), a reset stage's test bypass and a clear that turns urgent
  late (port cases in `tests/cases/mutant_ports`), a probe flag left unreset (proof) and a marker bit of the index
  (cycles only). The bank's draw is 28 of 30 (control 19 of 20) with its extra bench: the three survivors that had
  no directed case (a flight term of the drain's line count, a stuck bit of its yield count, a retired term of the
  store queue's full flag) fail the cases of `tests/cases/bank_survivors`; a map's clock gate held on and the drain
  queue count left unreset stay, settled as in r20, and the index enable held on (proof). Extra benches do not
  count at a release, where the bank's draw is 26 of 30. Mutant 103 of the 1.1 top draw is caught only by an
  extra bench.
- Extra benches judge only the testbench's verdict, the report-order and stall checks aside; the review monitor's
  counts, the probe latency table and the mutant port differences still show through their own scripts. Some
  model traces no longer reach their state on the RTL and pass without showing their fault. The stall bounds of
  the yield cases are what the RTL achieves on their traces.
- The C1 deadlock of the review was shown by the message model and by a fault patch, not on the RTL of r19, whose
  next walk starts four cycles after the last line read (r21). C3 shows only at the bank's report, since the tracker
  ignores a late report. The directed cases of C2 and C6 show their faults only in the review monitor's counts (lost
  write rate, index reads of a blocked walk), not at the ports of `stq_top` (r23).
- While seven or more stores wait in a draining bank, the drain gives way to them for as long as they come
  (`yield_full_queue` reads no line of interval 0 in 90 requests); only the interval supply bounds it, as the plan
  now says. With the simulator's random start states a set map behind a clock gate can keep random sets through
  the first reset, since the model's asynchronous reset sees no edge when the reset starts low; the sign-off runs
  start from all ones (r25). Neither is mended.
- The urgency register's reset can't be seen at the ports.
- Only the top's trial of a metal-only change was run; a change in the bank follows the plan's path untried.
- Utilization moves by up to 2 points between builds of the same settings, most of it in repair buffers (r25):
  the release run's 52.4% and 52.6% are the figures that count.
- The kit's extra DRC rules are left out at all levels, as they are at a release of a block of over 10,000 cells.

## Building and testing

The test command is `bash .ci/run`. It runs the testbench, coverage and mutants through the sign-off command on both
levels, the bank partition's flow through placement with its floorplan, scan and spare checks, the equivalence proof
of that netlist against the RTL, the early constraint checks of both levels, and the top's flow through placement
with its spare check.

| Goal | What it does |
|---|---|
| `make bench` | the testbench, coverage and mutants on the RTL of both levels, judged by the sign-off command |
| `make ci` | the steps of `.ci/run` |
| `make bank-views` | the bank from RTL to GDS, its abstract and a timing view per corner |
| `make top-final` | the top from RTL to GDS, with the four bank instances |
| `make handoff` | both levels built, then every hand-off view in `build/handoff/` (see the integration notes) |
| `make signoff` | both levels rebuilt to GDS and signed off, then the own checks |
| `make check-own` | scan shift, spares, four-state reset, flat timing, clocks and utilization, notch, TopMetal2 spacing, power-up traces, load latency during a walk |
| `make metal-signoff`, `make metal-spares` | a metal-only change (`METAL_EDITS`, by default the 1.3 trial) on the routed top, its scratch sign-off and its spare check |
| `make spare-pictures` | the layouts with their spares highlighted, in `doc/images/` |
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
