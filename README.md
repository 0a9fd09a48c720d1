# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level: the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)

The design is **not signed off**. The table gives each target of the specification against the latest measured
figure; the runs are recorded in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0 | bank -0.087 ns on 3 endpoints; top +0.175 ns in func, -0.100 ns on one endpoint in shift | r08, r07 |
| Hold at the fast corner | slack at least 0 | bank met; top +0.131 ns | r08, r07 |
| Flat timing across both levels, func | slack at least 0 | setup +0.220 ns, hold +0.063 ns, every bus of the bus plan positive (flow extraction) | own check on the r03 and r04 layouts |
| Utilization of each partition | 52% | bank 51% (flow report); corner region 54.0% | r08, r04 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.24 um to the corner region | r04 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the bank's floorplan check and the top's routing | r03, r07 |
| Static IR drop | bank 2.0%, top 1.0% | bank passes at sign-off; top passed on the first rebuild of r07 | r08, r07 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank | latency run |
| Sustained request rate | at least 99.9% | 73.6% | workload run, as sign-off runs it |
| Drain rate | at most 2.0 cycles per line | 3.62 cycles per line | workload run, as sign-off runs it |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 14,589 placed; top 18,088 at synthesis | r08, r07 |
| DRC and LVS | clean, no waiver | bank LVS clean; bank DRC clean in r03, and on this state's layout the main and back-end decks ran while the extra rules had not finished at this commit; top not yet run on the final layout | r03, r08 |

## Status

Figures in this file come from the layouts built at commit 2e1b0f3 (r07, r08) and the runs named in the table; the
later change of the AXI4 master to a shift (89eae0c) places the same bits and was not laid out again. The
testbench, coverage and mutant figures are from this commit's CI run. Everything that is not met stands in
`signoff/pending` with its figure and cause.

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review table with every
  finding and its covering run, and the integration notes.
- Both protocol models run clean with `make model`; each counterexample they found is a case in `tests/cases/`.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of eleven runs that all pass
  under the sign-off command, with 90% line and branch coverage met at both levels. 26 of 30 and 14 of 20
  mutants are caught at the top, and the synthesized and routed netlists pass every run from three random starts
  and all ones.
- The bank partition placed, routed and written to GDS with its abstract and timing views; its whole sign-off run
  passes every check but setup slack and the record, with power and IR drop from the workload; its DRC had not
  finished at this commit (r08), and r03's layout was clean.
- The top placed on the L floorplan with the four banks (R0 on the south arm, R270 on the east arm), routed and
  written to GDS with the four bank instances; notch and TopMetal2 spacing checks clean; the pin-access trial
  of an R270 bank clean.
- The own checks: scan shift through all five chains of the top and four of the bank, the four-state reset run,
  flat timing across both levels, clocks and utilization, each seen to fail on a bad input.
- CI (`.ci/run`) as described below.

Open:
- Throughput: the workload reaches 73.6% of the requests offered (target 99.9%) and drains a line every 3.62
  cycles (target 2.0). A bank decides a store at most every other cycle and sends a drained line at most every
  other cycle.
- Setup: -0.087 ns on three bank endpoints since drains and clears run beside stores, and -0.100 ns on one
  top endpoint in shift mode (`rst_n` into the AHB-Lite front end's core-reset synchronizer).
- The top's DRC, LVS and whole sign-off run on the final layout, the levels check (it needs the bank's PASS),
  and the sign-off record of both levels.
- Bank utilization is 48 to 51% against 52%; the bank outline is to be fixed from the measured area at RTL freeze,
  which is not declared yet.
- The surviving mutants listed in `runs/r06_mutants.rst` need better tests.
- The sign-off command's mutant run misreads an indexed part-select with a negative base (`runs/r06_mutants.rst`);
  the RTL uses a shift there.

## Building and testing

The test command is `bash .ci/run`. It runs the testbench through the sign-off command on both levels, the bank
partition's flow through placement with its floorplan and scan check, the equivalence proof of that netlist against
the RTL, and the early constraint checks of both levels.

| Goal | What it does |
|---|---|
| `make bench` | the testbench on the RTL of both levels, judged by the sign-off command |
| `make ci` | the steps of `.ci/run` |
| `make bank-views` | the bank from RTL to GDS, its abstract and a timing view per corner |
| `make top-final` | the top from RTL to GDS, with the four bank instances |
| `make signoff` | every level rebuilt to GDS and signed off, then the own checks |
| `make check-own` | scan shift through every chain, the four-state reset run, flat timing, clocks and utilization |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |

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
| `tests/cases/` | model counterexamples and the bad inputs that each own check fails on |
| `doc/` | the plan (specification), the interface, the design review and the integration notes |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the team's own tools |
