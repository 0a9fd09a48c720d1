# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level: the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)
![Routed bank partition of release 1.0 (commit af98234, run r16): the index SRAMs in the north row, the line SRAMs in the south row, the port edge on the east, the far edge on the west, and the feedthrough nets and repeaters highlighted](doc/images/stq_bank.png)

**Release 1.0 is commit af98234, and it is not signed off.** Its release run, `make signoff` from a clean clone
(r16), gives SIGNOFF PASS for the bank partition and SIGNOFF OPEN for the top, whose 30 checks all pass but whose
drain goal is missed: 2.20 cycles per line against at most 2.0. The own checks all pass. `signoff run --release`,
which allows nothing open, passes the bank and fails the top on that goal. The table gives each target of the
specification against the figure of the release run; the runs are recorded in `runs/`.

A redesign of the bank's line supply, meant for a release 1.1, was measured and not kept (r17 to r19). Its best
variant reached 1.93 cycles per line on average over nine seeds but 2.05 on the worst, and its bank would need
about 43,000 um2 more cells than the locked outline leaves room for. Release 1.0 stays the released design.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0 | bank +0.679 ns; top +0.171 ns in func, +0.562 ns in shift | r16 |
| Hold at the fast corner | slack at least 0 | bank +0.044 ns; top +0.133 ns | r16 |
| Flat timing across both levels, sign-off parasitics | slack at least 0 | func setup +0.162 ns, hold +0.037 ns; shift setup +0.387 ns, hold +0.037 ns; every bus of the bus plan positive | own check, r16 |
| Utilization of each partition | 52% +- 2 | bank 53.7% of its core (53.8% by the sign-off command, which counts the antenna diodes; 53.2% of the outline); corner region 53.2% | own check, r16, r18 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 29.82 um to the corner region | r16 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r16 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r16 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.27%, top 0.38% | r16 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank | latency run, r16 |
| Sustained request rate | at least 99.9% | 100.0% in the sign-off run; 99.6 to 100.0% over nine seeds (5 of 9 at 99.9 or more) | r16, r12 |
| Drain rate | at most 2.0 cycles per line | 2.20 in the sign-off run; 2.12 to 2.31 over nine seeds | r16, r12 |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 11,133 at synthesis; top's own 18,700 at synthesis | r16 |
| DRC and LVS | clean, no waiver | clean at both levels (main and back-end rules) | r16 |

## Status

RTL freeze was declared at commit 20178a0. The RTL was changed after it for a reason from the top's sign-off report
(r10): the drain goes out at an interval's close and the banks read ahead of the verdict, an interval frees its
number when its CLEAR goes out, and drains give the SRAM ports to waiting stores (r11, r12). That RTL is unchanged
since commit 65d799f. The figures above come from the release run of commit af98234 (r16), which rebuilt both
levels from a clean clone in 30 minutes and gave the same figures as runs r13 (bank) and r14 (top).
`runs/signoff.csv` holds the recorded figures of both levels, and the release runs matched them. Everything that
is not met stands in `signoff/pending` with its figure and cause. Later commits change documents, the throughput
accounting, directed cases with an extra bench in the top's sign-off configuration (r20), and the report and picture
goals; the RTL, constraints and layout scripts are those of release 1.0.
The testbench files other than the throughput accounting are locked with the limits, and `signoff run --only lock`
compares them.

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table with every
  finding and its covering run (including the reviews of the drain read-ahead and of the early retirement), and the
  integration notes.
- Both protocol models follow the drain read-ahead and the early retirement and run clean with `make model`; each
  counterexample they found is a case in `tests/cases/`, replayed by the traces run. They leave out the park
  markers, among what their notes list.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of twelve runs that all pass
  under the sign-off command, with coverage met at both levels and the routed netlists passing every run.
- The bank partition: SIGNOFF PASS in the release run and in `signoff run --release` (r16), mutants 90% and 85%.
- The top on the L floorplan with the four banks, routed with a repair on the extracted routed design, and written
  to GDS with the four bank instances: every check of its sign-off run passes, mutants included (93.3% and 80%),
  and only the drain goal is open (r16).
- The request-rate goal in the sign-off run (100.0%).
- The own checks, each seen to fail on a bad input: scan shift through all five chains of the top and four of the
  bank, the four-state reset run on RTL and netlists, flat timing across both levels on the sign-off parasitics,
  clocks, skew and utilization, no shape in the notch, and TopMetal2 spacing.
- The hand-off views: `make handoff` wrote all 24 of them in the release run (list in r16 and the integration
  notes).
- CI (`.ci/run`) as described below.

Open:
- Drain rate: 2.20 cycles per line in the sign-off run (target 2.0), 2.12 to 2.31 over nine seeds. The banks' line
  supply paces it (r17): a bank sends a line about every 3.2 cycles, because it reads a line at most every other
  cycle and the write master takes a bank's line every other cycle, and a drain in a bank waits for its interval's
  last stores, whose index port the clears share. Intervals with most of their lines in one bank drain at 3.24
  cycles a line and the others at 2.11. Three attempts missed the goal: the drain read-ahead and early retirement
  (r12), a quicker hand-over at the top (r15), and a bank with a clear beside its walk, a line a cycle, a walk of
  one set a cycle and a write master that takes a bank's line every cycle (r19). The last reached 2.00 in the
  sign-off run and 1.76 to 2.05 over nine seeds, but its bank synthesizes to 270,462 um2 of cells against
  232,704 and places at 55.98% of the bank's core, near 57.6% after layout against the 54% ceiling, and its write
  master adds 68,970 um2 at synthesis in a corner region with about 7,100 um2 left (r18, r19).
- Request rate on other seeds: four of eight more workload seeds stall 3 to 10 cycles on bank store credits (99.6 to
  99.8%). Twelve store slots stalled on no seed but put the bank at 54.7% of its outline (r12). The r19 variant
  with the clear beside the walk met the rate on every seed, and does not fit (see above). Both seed results
  stand in `signoff/pending` under the own key `throughput`.
- Mutant survivors of the sign-off command's runs (r16, r20): at the top, a counter bit that needs 2^25 events and
  a clear-done term in one bank (settled by an argument only). Seven more change only cycles, which the testbench
  does not judge: two of the top's draw that change when a drain or a store gets the SRAM ports, and four of the
  bank's draw (a first-set search bit, a map's clock gate, the CANCEL decode and a sweep's map wipe). A directed
  case shows each at the ports (`tests/cases/mutant_ports`). A third port-sharing mutant stops the bank, and an
  extra bench of the same testbench now catches it, but only the locked testbench counts at a release (80% of the
  top's control mutants). The bank's drain queue count left unreset cannot change the ports (every reset of the
  specified length empties it, which the script checks), and two proofs settle a probe flag left unreset and the
  index enable held on. Two of the top's caught control mutants are caught only through a bounded wait for a park.
- The locked testbench's traces run replays a fixed list of cases, so cases written since (`tests/cases/ports_*.txt`)
  run only one by one, through an extra bench or `tests/cases/mutant_ports/run.sh`; `signoff/pending` lists this as
  `traces_list`.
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
| `make check-own` | scan shift, four-state reset, flat timing, clocks and utilization, notch, TopMetal2 spacing |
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
