# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level of release 1.5 (run r27): the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)
![Routed bank partition of release 1.5 (run r27): the index SRAMs in the north row, the line SRAMs in the south row, the port edge on the east, the far edge on the west, and the feedthrough nets and repeaters highlighted](doc/images/stq_bank.png)

**Release 1.5 is commit 323277b.** It raises a bank's store throughput and lays both levels out anew in release
1.4's outline. With a request offered in every cycle, stores alone spread over the banks were taken at 99.89 to
99.95% on release 1.4, and at 90% when each interval rewrote the lines of the one before: a bank started a store
every other cycle and did the line work of one store at a time. A bank now takes a store in every free index cycle,
writes an allocation's row in one write (a seeded one as its older version arrives, with the older version of the
next store read meanwhile), writes the index entry with the row, and the bypass asks the banks to let their stores go
first from ten live entries (plan, Load probe pipeline and Bypass). The request rate is now measured with a request
in every cycle, by a testbench of its own in the top's extra bench (`tests/cases/request_rate`). The release run,
`make signoff` from a clean clone, gives SIGNOFF PASS at both levels and passes every own check (r27). `signoff run
--release` fails the mutant bar at both levels, because only the locked testbench counts there (below).

What changed from 1.4: the bank's store side as above; `STORE_PRESSURE` 10 instead of 11; the request-rate testbench
(`make -f tools/checks.mk check-rate`); the pipeline model follows the new store side, with a second run; directed
cases of the store side in the top's extra bench. The ports, registers, bus widths, outline, pins, spare cells and
scan ports are those of release 1.4.

Earlier releases stay buildable: check out the commit into a clean clone and run `make signoff` there (and `make
handoff` for its views). Release 1.4 is 8f384ea and release 1.3 is 18af89e, where the trial metal-only change on its
routed top also runs (`make metal-signoff metal-spares`); the scripts of that change stay in this tree
(`flow/eco/`, `flow/stq_top/metal_trial.tcl`, `tools/metal_eco.mk`), outside the build and CI. Release 1.2 is
a929e32, whose `make handoff` writes the top's views from its ECO database; 1.1 is 1f3516c and 1.0 is af98234.

| Target (specification) | Limit | Measured, release 1.5 | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0 | bank +0.821 ns (1.4: +0.648); top +0.498 ns (1.4: +0.580) | r27 |
| Hold at the fast corner | slack at least 0 | bank +0.093 ns (1.4: +0.093); top +0.135 ns (1.4: +0.143) | r27 |
| Flat timing across both levels, sign-off parasitics | slack at least 0 | func setup +0.496 ns, hold +0.101 ns (1.4: +0.541, +0.035); shift setup +0.925 ns, hold +0.113 ns; every bus of the bus plan positive | own check, r27 |
| Utilization of each partition, spares counted | 52% +- 2 | bank 53.9% of its core (1.4: 52.8%); corner region 52.7% (1.4: 53.0%) | own check, r27 |
| Spare cells | plan, Spare cells | bank 16 modules, 368 cells; top 23 and 9 strip modules, 592 cells; farthest control register 267.1 um (bank) and 250.7 um (top) from a module, plan 300 um | own check, r27 |
| Outline (caps) | bank at most 1,346,400 um2, top box at most 24,300,000 um2 | bank 1870 x 703.92 um (1,316,330 um2); top 5325.60 x 4558.68 um (24,277,706 um2), as in 1.3 | r27 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.00 um and 29.82 um to the corner region | r27 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r27 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r27 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.25%, top 0.43% | r27 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank, also while the probed bank's walk or clear runs and in every request-rate run | latency run, `make check-probe` and `check-rate`, r27 |
| Sustained request rate, any mix of stores and loads, a request offered in every cycle | at least 99.9% on every seed | 100.0% in the sign-off workload (45% stores) and on each of nine seeds; 40, 60, 80 and 100% stores spread over the banks, 16 seeds each, with new lines or the same lines in every interval and four or two stores a line: 99.951% or more on every seed (1.4: 99.890 to 99.951% at 100% stores, 90.1 to 90.4% on the same lines) | `check-rate`, r27 |
| Drain rate | at most 2.0 cycles per line | 1.59 in the sign-off run; 1.51 to 1.75 over nine seeds (`make throughput`); 1.04 to 1.49 in the request-rate runs | r27 |
| A passed interval drains while the core pair sends loads | in bounded time | 40 lines queued in one bank and a load to it offered in every cycle: written within 924 cycles of the pass, the port low in 586 of 10,000 cycles; with a store in every 17th request, within 888 cycles | r27 |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 13,482 at synthesis; top's own 25,274 at synthesis | r27 |
| DRC and LVS | clean, no waiver | clean at both levels (main and back-end rules) | r27 |

## Status

The RTL of release 1.5 is that of commit 323277b, and the testbench is the locked one; the request-rate testbench
and the store-mix, load-stream and store-side cases run in the top's extra bench. The figures above come from the
release run of that commit (r27), whose final DEFs equal the working build's; later commits change only documents
and run records.
`runs/signoff.csv` holds the recorded figures of both levels. `signoff/pending` holds the two outline derivations
below, which are the project's own checks. The testbench files other
than the throughput accounting are locked with the limits, and `signoff run --only lock` compares them.

Closed:
- The specification (`doc/plan.rst`) with its Spare cells section, the interface (`doc/interface.rst`), the design
  review table with every finding and its covering run, among them the reviews of the 1.1 plan (C1 to C8), the 1.2
  change (Q1 to Q8), the 1.3 spare cells (S1 to S6), the 1.4 change (L1 to L5) and the 1.5 change (P1 to P4), and
  the integration notes.
- Both protocol models follow the 1.1 line supply and the 1.5 store side and run clean with `make model`, the
  pipeline model in a second run of seeded stores; each counterexample they found is a case in `tests/cases/`
  (r21, r27). They leave out the park markers, the drain's yield limits, the load runs and the store pressure, and
  the pipeline model takes the ideal view of the ways in place of the outcome that a bank passes from one decision
  to the next, among what their notes list. The write QoS is no protocol, and is not modelled.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of twelve runs that all pass
  under the sign-off command, with coverage met at both levels and the routed netlists passing every run.
- Every case that the traces run can replay runs under the sign-off command, as one extra bench of each level with
  a run per case. The bank's extra bench also binds a report-order check and a core-port stall check, and the top's
  a load-stream check and a store-mix check.
- Both levels: SIGNOFF PASS in `make signoff` from a clean clone (r27).
- The request rate at every mix of stores with a request offered in every cycle: the request-rate runs of the top's
  extra bench fail a seed under 99.9%, over 2.0 cycles a line, at a latency other than 8 or with a parked store,
  on nine seeds at each mix and on the same-lines cases, and `check-rate` runs them on 16 (r27).
- A passed interval drains under a load stream, with or without stores among the loads (the load-stream runs of the
  top's extra bench, bound 10,000 cycles after the pass).
- Spare cells: the mix, number, places, tie-offs and cost derived in the plan, placed by the flow after global
  placement, kept through repair and routing, counted by kind in CI on both placed levels and checked on both
  final layouts (ties, open outputs, clock and scan enable, reach of the control registers and of a reset net with
  room); pictures in `doc/images/stq_bank_spares.png`, `stq_top_spares.png` and `stq_top_corner_spares.png`.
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
- `signoff run --release` fails the mutant bar at both levels (r27). At a release only the locked testbench counts,
  and it catches 25 of 30 at each level against a bar of 26: the new logic adds survivors that only the extra
  benches catch (the store-side cases) or that no port shows (a retired way never counted free, the read ahead
  turned off), and the locked testbench takes no new case. Release 1.4 passed with 26 of 30 at each.
- Mutant survivors. The top's draw is 26 of 30 (control 17 of 20): a counter bit that needs 2^25 events and a clear-done term in one bank (arguments), a reset stage's test bypass and a clear that turns urgent late (port cases in `tests/cases/mutant_ports`), a probe flag left unreset (proof), a marker bit of the index (cycles only), and a store that parks where it could take the way of a retired entry whose clear has not reached its set, which no port shows since which stores park is left free by the interface (`tests/cases/store_side`). The bank's draw is 27 of 30 (control 19 of 20) with its extra
  bench: a map's clock gate held on and the drain queue count left unreset stay, settled as in r20, the index
  enable held on (proof), and the read ahead's valid term stuck at 0, which only costs line cycles. Mutant 103 of
  the 1.1 top draw is caught only by an extra bench.
- Extra benches judge only the testbench's verdict and the checks bound into them; the review monitor's counts, the
  probe latency table and the mutant port differences still show through their own scripts. Some model traces no
  longer reach their state on the RTL and pass without showing their fault. The stall bounds of the yield cases are
  what the RTL achieves on their traces, and their filler loads alternate between two banks so that no load run
  drops `core_req_ready`.
- The store-mix and load-stream cases pace their partners through a director that reads the testbench's AXI4 slave
  model by name, and the store-mix monitor reads STATUS often so that the model learns which intervals are free;
  each keeps one idle request cycle every 3,000 loads or second close, where the traces run waits. The request
  rate is therefore measured by the request-rate testbench, not by them.
- The request rate holds while intervals bring at most one new line every two requests, the requirement's pairing
  of a request per cycle with a drain of a line every two cycles. With a new line in nearly every request (one
  store to a line at 80% or 100% stores) stores park and the rate falls (88.8% at 80%).
- The new paths of the store side, from the walk's line claim into the index write and from the read-ahead's row
  compare into the line SRAM's address, are timed by sign-off only (review P4).
- A core pair that polls one bank runs at 16 of 17 cycles, whether or not the bank has work waiting.
- The store pressure counts parked and swept entries too (review L5), and the bypass's earlier free takes the
  visible report straight from the bank pins (review L3); neither is shown to cost anything, and neither is run
  in a case of its own.
- With the simulator's random start states a set map behind a clock gate can keep random sets through the first
  reset, since the model's asynchronous reset sees no edge when the reset starts low; the sign-off runs start from
  all ones (r25). Not mended.
- The urgency register's reset can't be seen at the ports.
- The spare cells' metal-only path was tried on release 1.3's top only (r25); a change in the bank follows the plan's
  path untried.
- Utilization moves by up to 2 points between builds of the same settings, most of it in repair buffers (r25):
  the release run's figures are the ones that count.
- The kit's extra DRC rules are left out at all levels, as they are at a release of a block of over 10,000 cells.
- Releases from 1.4 on are held to the specification's zero slack, not to an earlier release's margins.
- The outline derivations fail (`make bank-outline`, `make top-outline`, listed in `signoff/pending`): the placed
  bank asks for 189 rows at 52%, four over its 185, and the placed top for a box of 24,303,964 um2, over its cap.
  The bank's final utilization is 53.9%, 0.1 point within the target's 54%, and a taller bank would take the box
  over its cap, so the outline of release 1.4 stays.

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
| `make spare-pictures` | the layouts with their spares highlighted, in `doc/images/` |
| `make bank-outline`, `make top-outline` | the outlines that the placed bank and top ask for at 52%, against the settings |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
| `make throughput` | the workload run on seeds 1 to 9 with its cycle accounting, summed up in `build/throughput/summary.txt`; fails a seed under 99.9% or over 2.0 cycles a line |
| `make -f tools/checks.mk check-mix` | the store-mix traces (40, 60, 80 and 100% stores) on four seeds through the testbench, failing under 99.9%, over 2.0 cycles a line or a latency other than 8 |
| `make -f tools/checks.mk check-rate` | the request-rate testbench at each mix on 16 seeds with a request in every cycle (`RATE_ARGS="+same_lines"`, `"+per_line=2"`), failing a seed under 99.9%, over 2.0 cycles a line, at a latency other than 8 or with a parked store |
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
