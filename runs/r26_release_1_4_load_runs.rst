Release 1.4: loads that hold a bank, store-heavy traffic, and both levels laid out again
========================================================================================

Release 1.4 mends two faults of the release 1.3 RTL and lays both levels out anew in
release 1.3's outline. RTL figures come from Verilator runs of the testbench: the
workload (45% stores) on seeds 1 to 9, and the store-mix runs of
``tests/cases/store_mix`` on seeds 1 to 4 (``check-mix``). Layout figures come from
``signoff run`` unless the flow's own report is named.

The faults
----------

- Load stream. 40 stores to one line in each of sets 0 to 39 of one bank, a load with the
  close, a pass two cycles later and then a load to that bank in every cycle: no AXI4
  write came in 20,000 cycles. A load owns the index read at n+3 and the line read at
  n+5, and the bank's queued stores, its drain walk, its sweep walk and its clear only
  use cycles that no load claims, while the drain of the interval waits for its last
  stores (``tests/cases/load_stream``, ``bank0.txt`` and ``bank3.txt``: 0 of 40 lines
  written 10,000 cycles after the pass).
- Store-heavy traffic. With one request offered in every cycle and each interval storing
  to one line of every set, the request rate was 99.99 to 100.00, 97.85 to 98.18, 94.06
  to 94.48 and 90.76 to 91.05% at 40, 60, 80 and 100% stores (``check-mix``, seeds 1 to 4).
  ``entries_ok`` of the bypass was low: a store holds its entry from acceptance to its
  visible report, and while a bank's drain walk or clear held its SRAM ports the stores
  queued in the bank until five of its ten slots were taken, so the 24 entries ran out.
  With the stores first from one queued store, a scratch harness still saw the drain
  walk running in all four banks in every stall, with about one store queued in each and
  1.6 in its pending-store table, which the drain then held off the line port.

Load runs
---------

The core port counts the loads to one bank taken at consecutive edges and holds
``core_req_ready`` low for one cycle after the sixteenth. With it both load-stream traces
write their 40 lines, the last one 992 cycles after the pass, with the port low in 586
of the 10,000 cycles. The review's variant with a store of the next interval in every
17th request (L2 in the design review) wrote only 2 of the 40 lines in 10,000 cycles:
the stores kept the queue at seven, so the drain gave way to them for good. The drain
now gives way to a full queue for 128 cycles at most, and that trace,
``bank0_store_every17.txt``, writes its lines within 2908 cycles.

Store pressure
--------------

We compared the ways of letting the stores in the banks go first on both workloads. The
drain of the workload, at 1.84 cycles a line on seed 1, is close to its 2.0 bound and
loses whenever a drain waits, so a rule that always favours stores breaks it.

.. list-table:: RTL variants (store mix 100%, seeds 1 to 4; workload drain on the seeds named)
   :header-rows: 1

   * - Variant
     - Rate at 100% stores (%)
     - Workload drain (cycles a line)
   * - release 1.3
     - 90.76 to 91.05
     - 1.84 1.88 1.91 (seeds 1 to 3)
   * - stores first from 1, 2 or 3 queued stores
     - 99.50 (a scratch harness with all stores shuffled, seed 1), 95.62 to 95.81, 94.03 to 94.14
     - 2.10 1.86 2.18, 1.86 1.83 1.83, 1.88 1.84 1.85
   * - drain gives way to any store in the bank
     - 99.91 to 99.95
     - 2.84 2.79 2.84, rate 90.4 to 91.8%
   * - the same, yield limit 2 or 4
     - 98.19 to 98.36, 99.45 to 99.59
     - up to 2.36 and 2.49
   * - line port claimed only when the drain can read
     - 92.11 to 92.31
     - not run
   * - store pressure from the top at 8, 10 or 12 live entries
     - 99.91 to 99.95, 99.84 to 99.88, 99.78 to 99.83
     - 1.97 2.04 2.45, 1.85 1.84 1.84, 1.84 1.68 1.81
   * - pressure at 10 and the entry freed from the bank pins
     - 99.95 to 99.97
     - 1.83 1.87 1.80 1.93 1.70 2.04 1.90 1.79 1.86 (seeds 1 to 9)
   * - the same at 11, with the drain's full-queue limit
     - 99.92 to 99.96
     - 1.71 1.75 1.84 1.76 1.88 1.81 1.90 1.85 1.77 (seeds 1 to 9), kept
   * - the same at 12
     - not run
     - 2.05 1.75 1.79 2.12 1.81 1.90 1.76 1.79 1.83 (seeds 1 to 9)

The pressure bit reaches every bank on the request bus (``cmd_store_pressure``), and under
it one queued store makes the clear give way and any store in the bank makes the drain
give way, within the yield limits. The drain figure over the nine seeds does not fall
monotonically with the level: 10 and 12 each left a seed over 2.0, 11 none. The review
found the 2.04 of seed 6 (L1), which ``make throughput`` had printed as a pass, so its
summary now fails a seed that misses a target, as it does on those logs.

A bank trace of the survivor cases, ``yield_burst``, sends 30 loads to bank 2 in a row
after the pass and checks that no request waits. The load run held ready low at request
17, so the cases' filler loads now alternate between banks 2 and 3. The bank's mutant run
still catches mutants 13, 28 and 109 on them (``tests/cases/bank_survivors/run.sh``, with the two mutant patches remade for the changed files).

Layout
------

.. list-table:: Builds (sign-off setup and hold, func and shift, slow and fast)
   :header-rows: 1

   * - Build
     - Utilization
     - Setup (ns)
     - Hold (ns)
     - Worst path, or what failed
   * - bank, first mended RTL (pressure at 10)
     - -
     - +0.627
     - +0.106
     - coverage and mutants failed on ``yield_burst`` (above)
   * - top, first mended RTL
     - 52.4%
     - +0.065
     - +0.136
     - the bypass's load merge from ``load_match[22]``, then ``m_axi_awready`` and
       ``core_req_valid`` into ``core_req_ready``; the tree stage had left +0.15 ns
   * - top, setup margin 0.3 ns from the tree on
     - 52.7%
     - +0.581
     - +0.139
     -
   * - bank, final RTL
     - 52.8%
     - +0.648
     - +0.093
     - ``u_in.drain_read_pointer`` into the walk's next set, as in 1.3
   * - top, final RTL
     - 53.0%
     - +0.580
     - +0.143
     - ``m_axi_wready`` into the write master's slot mask

Release run
-----------

``make signoff`` from a clean clone of 8f384ea, with an empty HOME and an empty build
folder, ran the bank's and the top's flows and sign-off and the own checks, and
``signoff run --release`` ran on each level with its own folder. Both final DEFs equal
those of the working build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r25)
     - Release 1.4
   * - bank setup, hold (ns)
     - +0.761, +0.105
     - +0.648, +0.093
   * - top setup, hold (ns)
     - +0.479, +0.138
     - +0.580, +0.143
   * - flat func setup, hold (ns)
     - +0.449, +0.048
     - +0.541, +0.035
   * - bank utilization, corner region
     - 52.4%, 52.6%
     - 52.8%, 53.0%
   * - static IR drop, bank and top
     - 0.25%, 0.40%
     - 0.27%, 0.40%
   * - power, bank and top (mW)
     - 22.67, 122.59
     - 23.40, 125.72
   * - synthesized cells, bank and top's own
     - 13,192, 25,156
     - 13,229, 25,118
   * - mutants, bank with its extra bench and top
     - 28 of 30, 27 of 30
     - 28 of 30, 27 of 30, the same survivors

Verdicts: bank SIGNOFF PASS (30 checks) and top SIGNOFF PASS (31) in ``make signoff``,
SIGNOFF PASS at both levels under ``--release``, every own check passing
(scan shift through 4570, 4596, 4604, 4550 and 67 flip-flops of the top and 824, 830,
828 and 824 of the bank, the spare check, the four-state reset, flat timing, clocks and
utilization, no shape in the notch, no TopMetal2 pair under 5 um, the power-up traces and
the probe latency), and ``make handoff`` wrote its 24 views and the MANIFEST. The flat hold of +0.035 ns is at ``m_axi_bready``'s output
at the fast corner, and the flat setup of +0.541 ns runs from a far bank's visible
report into the bypass's park count, the path of review finding L3. ``make signoff`` took
36.5 minutes. CI on a fresh clone of 8f384ea: 6 passed, 0 failed in 20.0 minutes, beside
the release run.

Not run: a mend of the two review risks L3 and L5, which stay as they are; the protocol
models, which leave out the load runs and the store pressure.
