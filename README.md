# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level: the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)

The bank partition is **signed off** (SIGNOFF PASS, run r09). The top is **not signed off**: its two throughput
goals stay open (SIGNOFF OPEN), and every other check of its whole sign-off run passes (r10). The table gives each target of the specification against the
measured figure; the runs are recorded in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0 | bank +0.691 ns; top +0.380 ns in func, +0.349 ns in shift | r09, r10 |
| Hold at the fast corner | slack at least 0 | bank +0.029 ns; top +0.134 ns | r09, r10 |
| Flat timing across both levels, sign-off parasitics | slack at least 0 | func setup +0.377 ns, hold +0.029 ns; shift setup +0.346 ns, hold +0.085 ns; every bus of the bus plan positive | own check, r10 |
| Utilization of each partition | 52% | bank 51.4%; corner region 53.5% | own check, r09, r10 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.24 um to the corner region | r04 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r09, r10 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r10 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.24%, top 0.36% | r09, r10 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank | latency run |
| Sustained request rate | at least 99.9% | 99.2% | workload run, as sign-off runs it (r09) |
| Drain rate | at most 2.0 cycles per line | 2.51 cycles per line | workload run, as sign-off runs it (r09) |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 10,241 at synthesis, 14,316 placed; top's own 18,396 at synthesis | r09, r10 |
| DRC and LVS | clean, no waiver | clean at both levels (main and back-end rules) | r09, r10 |

## Status

RTL freeze is declared at commit 20178a0. Later RTL changes need a reason from a report, a review or a failing test.
The figures above come from the bank layout built at commit 20178a0 (r09), the top layout built at commit c1ffec2
(r10), and the sign-off runs named in the table; `runs/signoff.csv` holds the recorded figures of both levels. Everything that is not met stands in
`signoff/pending` with its figure and cause.

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table with every
  finding and its covering run, and the integration notes.
- Both protocol models run clean with `make model`; each counterexample they found is a case in `tests/cases/`.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of eleven runs that all pass
  under the sign-off command, with coverage met at both levels, the mutant bars met at both levels (28 of 30 at the
  bank), and the synthesized and routed netlists passing every run from three random starts and all ones.
- The bank partition: SIGNOFF PASS in one whole run of every check on its final GDS (r09).
- The top placed on the L floorplan with the four banks (R0 on the south arm, R270 on the east arm), routed with a
  repair on the extracted routed design, and written to GDS with the four bank instances. Its whole sign-off run
  passes every check but the goals: timing in both modes at both corners, DRC, LVS, power and IR drop, the
  levels check, with the figures recorded (r10).
- The own checks, each seen to fail on a bad input: scan shift through all five chains of the top and four of the
  bank, the four-state reset run on RTL and netlists, flat timing across both levels on the sign-off parasitics,
  clocks, skew and utilization, no shape in the notch, and TopMetal2 spacing.
- CI (`.ci/run`) as described below.

Open:
- Throughput: the sign-off workload reaches 99.2% of the requests offered (target 99.9%, other seeds 96.1 to 100%)
  and drains at 2.51 cycles per line (target 2.0). The drain figure counts about 13 cycles from a verdict to the
  first write, on intervals of about 11 lines; sending the drain before the verdict is the next step and was not
  made.
- The kit's extra DRC rules are left out at both levels, as they are at a release of a block of over 10,000 cells.
- Mutant survivors: at the bank two of the main draw and three control mutants that we take as not observable at
  the ports (r09); at the top a counter bit that needs 2^25 events, a parked entry left live after its write, and
  a park-marker set compare in one bank (r10). The last two need better tests.
- A clear that yields the walk to a drain between two sets is not reached by either protocol model.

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
| `make check-own` | scan shift, four-state reset, flat timing, clocks and utilization, notch, TopMetal2 spacing |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
| `make throughput` | the workload run on seeds 1 to 9 with its cycle accounting, summed up in `build/throughput/summary.txt` |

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
