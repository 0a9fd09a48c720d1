# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level of release 1.1 (run r23): the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)
![Routed bank partition of release 1.1 (run r23): the index SRAMs in the north row, the line SRAMs in the south row, the port edge on the east, the far edge on the west, and the feedthrough nets and repeaters highlighted](doc/images/stq_bank.png)

**Release 1.1 is commit 1f3516c.** Its release run, `make signoff` from a clean clone (r23), passes every check of
the sign-off command at both levels and every own check, except the record of figures, which held those of the first
1.1 build (r22). The record was renewed from the release build (`--record`), and `signoff run --release` then gives
SIGNOFF PASS at both levels (bank 30 checks, top 31), with setup and hold margins at or above release 1.0's at every
level. The table gives each target of the specification against the figure of the release run; the runs are recorded
in `runs/`. Release 1.0 (commit af98234) stays buildable from its commit, and so does the first 1.1 build (commit
b607c2f, r22), which signed off with less setup margin.

Release 1.1 meets the drain goal. Each bank now sends a line every cycle through an output and a skid register,
its drain walks one set a cycle beside a clear engine of its own and starts once its interval's stores have
decided, and the write master keeps a line slot for each bank and two shared overflow entries (r21). The outline
follows the design at 52%: the bank is 1870 x 696.36 um (1870 x 640 in 1.0) and the top's L is 5317.92 x
4551.12 um (5124.48 x 4494.42 in 1.0), with the core pair's notch 137.28 um wider, 4581.12 x 3814.02 um. The
bank has 13,192 cells at synthesis and 377,220 um2 of cells in its final layout (11,133 and 325,805 um2 in 1.0),
and the top's own logic 24,973 cells at synthesis (18,700 in 1.0). The margins come from a timing repair on the
routed bank, a write master that forms its next state for both outcomes of the AXI ready (proved the same machine),
and chains of strong buffers that carry the core reset to the far banks' reset stages (r23).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0 | bank +0.742 ns; top +0.452 ns in func (release 1.0: +0.679, +0.171) | r23 |
| Hold at the fast corner | slack at least 0 | bank +0.134 ns; top +0.140 ns (release 1.0: +0.044, +0.133) | r23 |
| Flat timing across both levels, sign-off parasitics | slack at least 0 | func setup +0.482 ns, hold +0.076 ns (release 1.0: +0.162, +0.037); shift setup +0.937 ns, hold +0.076 ns; every bus of the bus plan positive | own check, r23 |
| Utilization of each partition | 52% +- 2 | bank 53.2% of its core; corner region 53.6% | own check, r23 |
| Outline (release 1.1 caps) | bank at most 1,346,400 um2, top box at most 24,300,000 um2 | bank 1870 x 696.36 um (1,302,190 um2); top 5317.92 x 4551.12 um (24,202,492 um2) | r23 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.00 um and 29.82 um to the corner region | r23 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r23 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r23 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.14%, top 0.40% | r23 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank, also while the probed bank's walk or clear runs | latency run, r23; `make check-probe`, r23 |
| Sustained request rate | at least 99.9% | 100.0% in the sign-off run and on each of nine seeds | r23 |
| Drain rate | at most 2.0 cycles per line | 1.84 in the sign-off run; 1.68 to 1.91 over nine seeds (release 1.0: 2.20, 2.12 to 2.31) | r23 |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 13,192 at synthesis; top's own 24,973 at synthesis | r23 |
| DRC and LVS | clean, no waiver | clean at both levels (main and back-end rules) | r23 |

## Status

The RTL of release 1.1 is that of commit 0d8175f (the bank's is unchanged since 74680f3); later commits change the
layout scripts, cases and documents. The figures above come from the release run of commit 1f3516c (r23). `runs/signoff.csv` holds the recorded figures of
both levels. Everything that is not met stands in `signoff/pending` with its figure and cause. The testbench files
other than the throughput accounting are locked with the limits, and `signoff run --only lock` compares them.

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table with every
  finding and its covering run, among them the review of the 1.1 plan (C1 to C8), and the integration notes.
- Both protocol models follow the 1.1 line supply and run clean with `make model`; each counterexample they found
  is a case in `tests/cases/` (r21). They leave out the park markers and the drain's yield limit, among what their
  notes list.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of twelve runs that all pass
  under the sign-off command, with coverage met at both levels and the routed netlists passing every run.
- Both levels: SIGNOFF PASS in `signoff run --release` on the release build, with setup and hold margins at or above
  release 1.0's in the bank, at the top and in flat timing (r23).
- The drain goal and the request-rate goal in the sign-off run and on each of the nine seeds of `make throughput`
  (drain 1.68 to 1.91 cycles per line, request rate 100.0%, r21, and the same on every seed with the restructured
  write master, r23).
- The restructured write master is the same machine as the first 1.1 build's, proved with matched registers
  (`tests/cases/proof_axi_next_state`, whose bad patch fails it, r23).
- Load latency 8 from every bank, also while the probed bank's drain walk, sweep walk or clear engine runs
  (`make check-probe`, r21).
- The power-up state: the workload from many random start states gives the same port traces cycle by cycle
  (`make check-powerup`, r21). No register without a reset changes a port, so none was added.
- The own checks, each seen to fail on a bad input: scan shift through all five chains of the top and four of the
  bank, the four-state reset run on RTL and netlists, flat timing across both levels on the sign-off parasitics,
  clocks, skew and utilization, no shape in the notch, TopMetal2 spacing, the power-up traces and the load latency
  during a walk.
- The hand-off views: `make handoff` wrote all 24 of them and the MANIFEST on the release build (list in the
  integration notes).
- CI (`.ci/run`) as described below.

Open:
- Mutant survivors of the 1.1 draws (r21, r22, r23; the top's draw of r23 has the same survivors under two new
  numbers): top 27 of 30 (control 16 of 20 by the locked testbench alone, 80%),
  bank 27 of 30 (control 19 of 20). Each is settled at least as far as release 1.0's were: directed cases in
  `tests/cases/mutant_ports` show seven of them at the ports of `stq_top`, among them a reset stage's test bypass
  and a clear that turns urgent late, two proofs settle a probe flag left unreset and the index enable held on (the
  index proof refutes each of its three bad inputs by a counterexample from reset, r23), and arguments settle a counter bit that
  needs 2^25 events, a clear-done term in one bank and the drain queue count left unreset. Mutant 103, a CANCEL
  that clears another interval's owed drain report, stops the bank; the locked runs miss it and an extra bench of the
  same testbench catches it.
- The locked testbench's traces run replays a fixed list of cases, so every trace written since
  (`tests/cases/ports_*.txt`, the five model traces of the line supply, `tests/cases/review_faults` and
  `tests/cases/probe_walks`) runs as an extra bench of the sign-off configuration at both levels. Extra benches count
  for coverage and mutants but not at a release, and they judge only the testbench's verdict. The states that the
  review monitor prints, the port differences of the mutant patches and the latency table of the probe cases are
  still shown by their own scripts.
- The C1 deadlock of the review was shown by the message model and by a fault patch, not on the RTL of r19, whose
  next walk starts four cycles after the last line read (r21). C3 shows only at the bank's report, since the tracker
  ignores a late report. The directed cases of C2 and C6 show their faults only in the review monitor's counts (lost
  write rate, index reads of a blocked walk), not at the ports of `stq_top` (r23).
- The kit's extra DRC rules are left out at both levels, as they are at a release of a block of over 10,000 cells.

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
| `make signoff` | every level rebuilt to GDS and signed off, then the own checks |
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
