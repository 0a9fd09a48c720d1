# humphreys-stq

humphreys-stq is the versioned store queue of a dual-redundant flight-control processor. It holds every store of
the core pair until the lockstep checker has verified the checkpoint interval that issued it, writes verified
intervals to memory in order over a 128-bit AXI4 write master, and sweeps failed ones out. A load probe returns the
youngest queued version of its word in 8 cycles. The design is built in IHP SG13G2 at 133 MHz as a top level
(`stq_top`) around four copies of one hardened bank partition (`stq_bank`), each with five SRAMs.

![Routed top level of release 1.4 (run r26): the L around the core pair's notch, u_bank0 and u_bank1 on the south arm in R0, u_bank2 and u_bank3 on the east arm in R270, and the corner region](doc/images/stq_top.png)
![Routed bank partition of release 1.4 (run r26): the index SRAMs in the north row, the line SRAMs in the south row, the port edge on the east, the far edge on the west, and the feedthrough nets and repeaters highlighted](doc/images/stq_bank.png)

**Release 1.4 is commit 8f384ea.** It mends two faults of release 1.3 in the RTL and lays both levels out anew
in release 1.3's outline. A load to one bank in every cycle kept that bank's queued stores, its drain and every
later interval back for as long as the loads came: the core port now holds `core_req_ready` low for one cycle after
16 loads to one bank at consecutive edges (`doc/interface.rst`, Core requests and load answers), and a drain gives
way to a full store queue for 128 cycles at most. Store-heavy traffic spread over the banks was taken at 90.8 to
98.2% of cycles: the bypass now asks the banks to let their stores go first while eleven or more of its entries are
live, and frees an entry a cycle sooner (plan, Bypass and Bank line supply). The release run, `make signoff` from
a clean clone, gives SIGNOFF PASS at both levels and passes every own check, and `signoff run --release` gives
SIGNOFF PASS at both levels (r26).

What changed from 1.3: the two mends, with a new bank input `cmd_store_pressure` on the request bus
(`REQ_BUS_W` = 85); the top's repair keeps 0.3 ns of setup in hand from the clock tree on; the store-mix and
load-stream cases in the top's extra bench and `make -f tools/checks.mk check-mix`; `make throughput` fails a seed
that misses a throughput target. The outline, the top's pins, the spare cells and the scan ports are those of release 1.3; each bank gains the
request pin and a request feedthrough pair.

Earlier releases stay buildable: check out the commit into a clean clone and run `make signoff` there (and `make
handoff` for its views). Release 1.3 is 18af89e, where the trial metal-only change on its routed top also runs
(`make metal-signoff metal-spares`); the scripts of that change stay in this tree (`flow/eco/`,
`flow/stq_top/metal_trial.tcl`, `tools/metal_eco.mk`), outside the build and CI. Release 1.2 is a929e32, whose
`make handoff` writes the top's views from its ECO database; 1.1 is 1f3516c and 1.0 is af98234.

| Target (specification) | Limit | Measured, release 1.4 | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.518 ns, slack at least 0 | bank +0.648 ns (1.3: +0.761); top +0.580 ns (1.3: +0.479) | r26 |
| Hold at the fast corner | slack at least 0 | bank +0.093 ns (1.3: +0.105); top +0.143 ns (1.3: +0.138) | r26 |
| Flat timing across both levels, sign-off parasitics | slack at least 0 | func setup +0.541 ns, hold +0.035 ns (1.3: +0.449, +0.048); shift setup +0.769 ns, hold +0.035 ns; every bus of the bus plan positive | own check, r26 |
| Utilization of each partition, spares counted | 52% +- 2 | bank 52.8% of its core (1.3: 52.4%); corner region 53.0% (1.3: 52.6%) | own check, r26 |
| Spare cells | plan, Spare cells | bank 16 modules, 368 cells; top 23 and 9 strip modules, 592 cells; farthest control register 277.3 um (bank) and 250.0 um (top) from a module, plan 300 um | own check, r26 |
| Outline (caps) | bank at most 1,346,400 um2, top box at most 24,300,000 um2 | bank 1870 x 703.92 um (1,316,330 um2); top 5325.60 x 4558.68 um (24,277,706 um2), as in 1.3 | r26 |
| Channels between partitions | at most 30 um | 20.00 um in each arm, 30.00 um and 29.82 um to the corner region | r26 |
| Signal layers | bank Metal1 to Metal5, top up to TopMetal1, TopMetal2 power only | held by the floorplan check and the routing | r26 |
| TopMetal2 spacing (TM2.bR), no shape in the notch | 5 um, none | 0 pairs under 5 um, 0 shapes | own checks, r26 |
| Static IR drop | bank 2.0%, top 1.0% | bank 0.27%, top 0.40% | r26 |
| Load probe latency, the same from every bank | at most 8 cycles, spread 0 | 8 cycles minimum and maximum from every bank, also while the probed bank's walk or clear runs and in the store mixes | latency run, `make check-probe` and `check-mix`, r26 |
| Sustained request rate, any mix of stores and loads | at least 99.9% | 100.0% in the sign-off workload (45% stores) and on each of nine seeds; 40, 60, 80 and 100% stores spread over the banks on four seeds each: 100.00, 100.00, 100.00 and 99.92 to 99.96% (1.3: 100, 97.8 to 98.2, 94.1 to 94.2, 90.8 to 91.0) | r26 |
| Drain rate | at most 2.0 cycles per line | 1.71 in the sign-off run; 1.71 to 1.90 over nine seeds (`make throughput`); 1.04 to 1.44 in the store mixes | r26 |
| A passed interval drains while the core pair sends loads | in bounded time | 40 lines queued in one bank and a load to it offered in every cycle: written within 992 cycles of the pass, the port low in 586 of 10,000 cycles (1.3: no write); with a store in every 17th request, within 2908 cycles | r26 |
| Cells | bank at most 30,000, top's own at most 26,000 | bank 13,229 at synthesis; top's own 25,118 at synthesis | r26 |
| DRC and LVS | clean, no waiver | clean at both levels (main and back-end rules) | r26 |

## Status

The RTL of release 1.4 is that of commit 8f384ea, and the testbench is the locked one; the store-mix and
load-stream cases run in the top's extra bench. The figures above come from the release run of that commit (r26); later commits change only documents and run records.
`runs/signoff.csv` holds the recorded figures of both levels. `signoff/pending` is empty. The testbench files other
than the throughput accounting are locked with the limits, and `signoff run --only lock` compares them.

Closed:
- The specification (`doc/plan.rst`) with its Spare cells section, the interface (`doc/interface.rst`), the design
  review table with every finding and its covering run, among them the reviews of the 1.1 plan (C1 to C8), the 1.2
  change (Q1 to Q8), the 1.3 spare cells (S1 to S6) and the 1.4 change (L1 to L5), and the integration notes.
- Both protocol models follow the 1.1 line supply and run clean with `make model`; each counterexample they found
  is a case in `tests/cases/` (r21). They leave out the park markers, the drain's yield limits, the load runs and
  the store pressure, among what their notes list. The write QoS is no protocol, and is not modelled.
- The whole RTL of both levels at full size (`WAYS` = 4), and a self-checking testbench of twelve runs that all pass
  under the sign-off command, with coverage met at both levels and the routed netlists passing every run.
- Every case that the traces run can replay runs under the sign-off command, as one extra bench of each level with
  a run per case. The bank's extra bench also binds a report-order check and a core-port stall check, and the top's
  a load-stream check and a store-mix check.
- Both levels: SIGNOFF PASS in `make signoff` from a clean clone and in `signoff run --release` (r26).
- The request rate at every mix of stores: the store-mix runs of the top's extra bench fail below 99.9% or above
  2.0 cycles a line, and `check-mix` runs each mix on four seeds (r26).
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
- Mutant survivors. The top's draw is 27 of 30 (control 17 of 20), as in release 1.3: a counter bit that needs 2^25 events and a clear-done term in one bank (arguments), a reset stage's test bypass and a clear that turns urgent late (port cases in `tests/cases/mutant_ports`), a probe flag left unreset (proof) and a marker bit of the index (cycles only). The bank's draw is 28 of 30 (control 19 of 20) with its extra
  bench, as in release 1.3: a map's clock gate held on and the drain queue count left unreset stay, settled as in
  r20, and the index enable held on (proof). Extra benches do not count at a release, where the bank's draw is 26
  of 30. Mutant 103 of the 1.1 top draw is caught only by an extra bench.
- Extra benches judge only the testbench's verdict and the checks bound into them; the review monitor's counts, the
  probe latency table and the mutant port differences still show through their own scripts. Some model traces no
  longer reach their state on the RTL and pass without showing their fault. The stall bounds of the yield cases are
  what the RTL achieves on their traces, and their filler loads alternate between two banks so that no load run
  drops `core_req_ready`.
- The store-mix and load-stream cases pace their partners through a director that reads the testbench's AXI4 slave
  model by name, and the store-mix monitor reads STATUS often so that the model learns which intervals are free;
  each keeps one idle request cycle every 3,000 loads or second close, where the traces run waits.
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
- Release 1.3 was held to release 1.2's slack less 50 ps. Release 1.4 is held to the specification's zero: the
  bank's setup (+0.648 ns) and hold (+0.093 ns) and the flat hold (+0.035 ns, at `m_axi_bready`) are below release
  1.3's, and the flat timing check no longer carries 1.3's goals.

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
| `make -f tools/checks.mk check-mix` | the store-mix workloads (40, 60, 80 and 100% stores) on four seeds, failing under 99.9%, over 2.0 cycles a line or a latency other than 8 |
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
