============================
humphreys-stq design review
============================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a failing case, and the humphreys-stq plan and interface
carry its fix. Findings R1 to R5 were found later by reading the revised plan,
with nothing run. Findings V1 to V5 came from the protocol models and the
testbench after the RTL was written. Findings N1 and N2 came from a review of
the bank's command queues, each shown in a testbench run. Findings A1 to A10
came from a review of the drain read ahead of the verdict, and B1 to B9 from a
review of the early retirement and the bank's scheduling, both by reading the
changed plan, with nothing run. Findings V6 to V9 came from the protocol models
and the testbench on that RTL. Findings C1 to C8 came from a fresh review of the
release 1.1 plan, the bank line supply, given only the requirements and that
plan, with nothing run, and V10 from the testbench and the message model on the
last variant of run r19, on which release 1.1 is built. Q1 was found while the
release 1.2 change was planned, and Q2 to Q8 came from a fresh review of that
change, given only the requirements, the plan and the change (its interface,
the RTL patch and the ECO's scripts and layouts), with simulations of a patched
copy and the reviewer's own timing of the ECO's layouts. Findings S1 to S6 came
from a fresh review of the spare cells of release 1.3, given only the
requirements, the plan and the change (the insertion, the spare plans, the own
check, the outline change, the stitch change and the metal-only ECO with its
trial), with the built layouts and the bank's sign-off reports to read and the
reviewer's own scripts on them. Findings L1 to L5 came from a fresh review of
the release 1.4 change (the core port's load runs, the store pressure on the
banks and the earlier free of bypass entries), given only the requirements, the
plan and the change with its RTL, with the reviewer's own simulations and an
unsized synthesis of the bypass. Findings P1 to P4 came from a fresh review
of the release 1.5 change (a store read in every cycle, the seeded row write,
the index entry written with the row and the read ahead of the next store's
older version), given only the requirements, the plan and the change with its
RTL, with the reviewer's own simulations, directed-random traces through the
reference model, and a synthesis and timing of the old and new bank. A run named in the last
column is a run of the testbench, a case replayed by its traces run, or a layout
run of the run records. The directed cases of the review's faults
(``review_faults/...``) are replayed on the RTL and on a copy patched with the
fault, which must show in the testbench's verdict or in the bank's state.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two stores to one set, taken a cycle apart, both read the index before
       the first allocation is written. Both take the same way, and the second
       seed overwrites the first store's word.
     - blocks a requirement
     - The pending-store table gives a younger request to the same set its view
       of the ways.
     - ordering run (back-to-back stores to one line and to one set across a
       close), the traces run (``model_pending_view``) and the pipeline model
   * - O2
     - A store delays a load in bank 0 by a cycle, and a load to an idle bank
       taken a cycle later reaches the top in the same cycle. One answer port
       cannot return both.
     - blocks a requirement
     - Loads own the index read at n+3 and the line read at n+5, and all other
       work takes the other cycles. A store is visible only after its last
       write.
     - latency run, with store and drain traffic in the probed bank (8
       cycles minimum and maximum from every bank), and the pipeline model for
       answer order
   * - O3
     - A byte store to a new line takes a way last used by another line with a
       full mask. Loads of the new line's other words then hit the old bytes,
       and the drain writes them.
     - blocks a requirement
     - An allocating store writes the whole row, with the older version merged
       and its mask ORed with the strobes. Only a hit writes under the strobes
       alone.
     - ordering run (a drained way reused for a partial store, the other
       words loaded and the drained beat checked)
   * - O4
     - A drained line leaves the index before its write completes. A load then
       misses, and the core pair's read of memory can pass the write in flight.
     - risk
     - Drained entries stay valid until their interval retires after its last
       write response.
     - ordering run (delayed write responses while loads probe the draining
       lines)
   * - L1
     - The index SRAMs hold unknown or stale rows after power-up, ``rst_n`` or
       scan shift. The first load's hit mask is unknown, and new stores seed
       from stale entries.
     - blocks a requirement
     - Each bank clears its 64 index rows after ``rst_n`` while
       ``core_req_ready`` stays low. A_MEN is held low during shift.
     - core_reset run (``rst_n`` in mid-traffic, a request in the first
       ready cycle, then loads of every line written before it), the
       bus_reset run from a random start state, and the four-state reset run
   * - L2
     - After interval 5 fails, a store of 5 still on its way to a bank is
       written after the sweep, or the restarted core seeds from an unswept
       entry. Failed bytes then reach loads and memory.
     - blocks a requirement
     - ``core_req_ready`` is low until every bank has swept and no swept store
       is left in the bypass. Unsent swept stores are never sent. A number is
       reused only when nothing carries it.
     - verdicts run (a fail while an older interval drains under AXI4
       backpressure, with stores of the failed one still queued)
   * - L3
     - An interval stores five new lines to one four-way set. The fifth store
       waits, credits run out, ``core_req_ready`` falls and the close can
       never be taken.
     - blocks a requirement
     - The store parks in the bypass and is written after its interval's bank
       lines. ``core_close_req`` asks for the close, with four entries kept for
       the requests that may follow.
     - parking run (more stores to one set than it has ways, and more lines
       than a bank holds), and the message model for deadlock
   * - L4
     - With all eight intervals in use, the verdict comes while the request
       carrying the close is held at the port. Dropping it shifts every later
       verdict to the wrong interval.
     - likely miss
     - One early-verdict register holds it until the close is taken. A verdict
       that finds it full is dropped and counted.
     - verdicts run (the verdict raised while the close is stalled, for a
       pass and a fail)
   * - L5
     - ``rst_n`` comes after an address handshake with WREADY low. The
       controller pairs the next data beat with the old address, and old
       responses and verdicts count against new intervals.
     - likely miss
     - ``rst_n`` is also ARESETn of the AXI4 link and the reset of the core pair
       and the checker.
     - core_reset run (``rst_n`` alone while W is stalled, then a full
       interval drained and checked), and the bus_reset run from a random start
       state
   * - B1
     - Bus pins on Metal3 and Metal5 suit the bank's port edge in R0. In R270
       that edge is horizontal and the abstract blocks every bank layer, so no
       via can reach the pins.
     - likely miss
     - Every bus pin has Metal3 and Metal4 shapes at one place. Rotated banks
       are placed by script.
     - pin-access trial of one R270 bank, 860 nets with no violation, on the
       stand-in (r02) and on the routed bank's views (r04). It was seen to fail
       on a bad abstract (r02).
   * - B2
     - Three 256x48 macros with 20 um between them fill a 1830 um bank to within
       0.56 um, so the core margin and halos cannot fit.
     - likely miss
     - The bank is about 1870 x 640 um with 20 um between macros and to the
       edges. No repeater stands over the rows.
     - bank floorplan, placement and route with the floorplan check of macro
       positions and halos (r03)
   * - B3
     - A 670 x 670 um corner sized by the arm width puts 260,000 um2 of cells at
       58% density where 1,240 arm wires and the AXI4, AHB-Lite and core pins
       meet.
     - likely miss
     - The corner region is sized from the synthesized area at about 50%
       density and runs west along the south arm.
     - top placement and global route with the corner sized from the
       measured area, 50.3% after placement and an overflow of one track (r04)
   * - B4
     - Each far bank has 310 feedthrough inputs to tie, and its clock, reset and
       scan nets have no route through the near bank.
     - risk
     - The top's rows fill every margin and channel. Ties sit beside the pins,
       and the far banks' control nets run in the arm's outer margin, buffered
       there.
     - top placement and route with the ties, diodes and far-bank control
       nets in the outer margins (r04). The far banks' clock slew has not been
       measured on sign-off's parasitics yet.
   * - B5
     - The installed power-grid generator may not take the L polygon, and a
       grid over the bounding box would lie over the core pair's notch.
     - risk
     - The top's grid is built as two rectangles if the polygon fails.
     - notch check, no shape in the notch (r02, r04). The grid took the L
       polygon, so the two rectangles were not needed.
   * - R1
     - Interval 2 parks a store to a line whose set is full. After a way frees,
       interval 3 stores to that line in the bank, seeded without the parked
       bytes. Loads rank the parked byte above interval 3's, and interval 3's
       line write undoes it in memory.
     - blocks a requirement
     - Every later store to a line that has a parked store is parked too, until
       the parked one retires.
     - parking run (a younger interval stores to a line while an older store
       to it is parked), and the traces run (``model_park_later``)
   * - R2
     - After a failure, a pass that the checker had already queued arrives and
       is applied to the restarted interval, so its unverified stores are
       written to memory.
     - blocks a requirement
     - The checker sends no verdict for a swept interval. The tracker discards
       every verdict until ``core_req_ready`` rises again and counts them.
     - verdicts run (a pass just after a fail), the traces run
       (``model_stale_verdict``), and the message model
   * - R3
     - When interval 2 is freed before its entries are cleared, they rank as
       the youngest against the new oldest interval 3. A load then returns an
       interval 2 word over a younger version.
     - blocks a requirement
     - The retiring interval stays the oldest sent to the banks until every bank
       reports its clear done.
     - ordering run (loads of lines that hold versions of a retiring and a
       younger interval during the clear), and the pipeline model
   * - R4
     - A verdict comes early, and the drain reads a line while the interval's
       last store to it still waits for a bank credit. Memory misses that store.
     - blocks a requirement
     - A drain starts only after the close is taken and the bypass reports each
       of the interval's stores visible or parked.
     - ordering run (an early pass while the last stores wait for credits),
       and the traces run (``model_drain_before_visible``)
   * - R5
     - ``core_close_req`` stays high from one interval into the next. The new
       interval has no bound on its requests, fills the reserve with parked
       stores and can never close.
     - blocks a requirement
     - ``core_close_req`` is a level that applies to each interval. One opened
       while it is high also closes within four requests, with entries kept
       for them.
     - parking run (``core_close_req`` held high across several
       intervals), and the message model for deadlock
   * - V1
     - Intervals 0 and 1 both hold a version of one line and both drain.
       Interval 1 finishes its writes first and its clear removes its entry,
       while interval 0's older entry is still valid. A load of the line then
       returns interval 0's bytes.
     - blocks a requirement
     - Intervals retire in order. CLEAR(k+1) goes out only after every bank
       has reported the clear of k done.
     - message model, and the traces run (``model_retire_order``)
   * - V2
     - A store of interval 3 to a line is already on its way to the bank when
       interval 2's store to that line parks, so the bypass does not park it.
       A clear frees a way of the set before it reaches the head of the queue,
       and it allocates without the parked bytes, as in R1.
     - blocks a requirement
     - Each set has a park marker that takes the parked store's interval. A
       store that finds no entry of its line for its own interval in a marked
       set parks, until a CLEAR or SWEEP of the marked interval finishes in
       that bank.
     - parking run (a store to a line whose parked store has not retired, with
       a way free)
   * - V3
     - A load reads the index one cycle before the clear of interval 0 writes
       it, and ``cmd_oldest`` moves to interval 1 before the load's compare.
       Interval 0's entry then ranks as the youngest, and the load returns its
       stale bytes.
     - blocks a requirement
     - A load carries ``cmd_oldest`` from its index read to its compare.
     - pipeline model, and the traces run (``model_load_oldest``)
   * - V4
     - The parking run saw an AXI4 write of a parked store where it expected a
       bank line of the same interval. The bank had parked a store to another
       line of a marked set with a way free, as the park marker allows, and the
       testbench's model did not know the marker (r05).
     - likely miss
     - The model follows the marker and accepts either outcome where the
       marker's removal is not visible at the ports. No RTL change.
     - parking run (r05)
   * - V5
     - The sign-off command's mutant run read the indexed part-select that
       places a parked store's word with a negative base and gave zero
       strobes, so the parking run failed there before any mutant (r06).
     - risk
     - The word is placed by a shift, which every tool reads alike. The
       netlists were not affected.
     - mutant run (r06)
   * - N1
     - Interval 0 is open, none of its stores is on its way to a bank, and a
       pass for it waits in the early-verdict register. Its closing request is
       a store to bank 1, set 5. In the next cycle the tracker counted the
       interval verified, while the bypass's settled flags, registered a cycle
       earlier, did not yet hold the closing store. DRAIN(0) went out, bank 1
       walked an empty map, the store allocated four cycles later, and interval
       0 retired with no AXI4 write. Memory never received the store, which is
       R4 again.
     - blocks a requirement
     - The drain is decided from the registered count of verified intervals,
       so the settled flags include the closing store.
     - ordering run (``case_close_alone``: the closing store alone, with the
       pass held early and with the pass at the close), which fails on the
       RTL before the fix
   * - N2
     - Interval 0 has 48 lines in bank 0 and interval 1 six in bank 1. DRAIN(1)
       went out while interval 0 was still being written, and bank 1's walk
       held its line port with a line of interval 1 waiting, so no store of
       bank 1 could write. 64 stores of interval 2 spread over the banks took
       154 cycles with ``core_req_ready`` low for 89, against 65 and 0 before
       the command queues.
     - risk
     - The walk stops claiming the line port once its output line has waited
       two cycles for the write master. A held clear still waits for such a
       drain to end.
     - workload run (request rate), and the same case rerun on the fixed RTL
       (run r09)
   * - A1
     - Interval 4 is being written under AXI4 backpressure with its last line in
       bank 1's drain output register, and interval 5 reads ahead behind it.
       A fail of 5 sends CANCEL(5), and a bank that drops whatever is in its
       output register loses a line of 4, so 4 never finishes or memory misses
       its bytes.
     - blocks a requirement
     - CANCEL(k) acts only on work of k: the drain of k in the queue or the
       walk, and a line of k in flight or in the output register.
     - readahead run (fails with lines of the older interval held in the banks)
   * - A2
     - Interval 5 has one line, in bank 2, which the write master has already
       taken into its input register, and bank 3 has reported its drain done.
       A fail of 5 leaves the line in the register, and after the sweep the
       reopened 5 writes it, with the old done reports still counted.
     - blocks a requirement
     - The write master drops every line of a swept interval while the sweep
       runs, and the tracker takes the cancelled drain's reports off its
       counts.
     - readahead run, traces run (``model_stale_drain_report``)
   * - A3
     - ``CTRL.drain_en`` is cleared while interval 5 reads ahead, and 5 passes.
       Its walk stops behind its lines, the CLEAR of 4 waits behind the walk,
       and a fail of 6 waits with it, so the core port stalls until software
       sets ``drain_en`` again.
     - likely miss
     - No drain is read ahead while ``drain_en`` is 0, and a drain once sent
       is in progress and finishes after its pass.
     - readahead run (``drain_en`` cleared during a read-ahead)
   * - A4
     - The specification said an interval starts to drain when it is the
       oldest that is not free, while the design starts it when every older
       interval has issued its last write. A bench built from the text expects
       no write of k while k-1 waits for its response.
     - likely miss
     - The AXI4 write master section states the design's rule and when a drain
       read ahead is in progress.
     - registers run, readahead run
   * - A5
     - A fail is sampled at the edge that sends DRAIN(k), or is held in the
       early-verdict register when the close is taken.
     - risk
     - A verdict sampled in the cycle the drain would go out goes first, a fail
       applied at or after the edge that sends DRAIN(k) sends CANCEL(k), and a
       held fail applies at the close, so its interval never reads ahead.
     - verdicts run, readahead run (fails at 0 to 25 cycles after the close)
   * - A6
     - The bank protocol still said that the top sends DRAIN(k) only when every
       store of k is visible, and had no rule for the bank's wait. A bank built
       from the text may read a line before its last store is written.
     - likely miss
     - The bank protocol states that every store reaches its bank before the
       DRAIN and that the bank starts DRAIN(k) only when no store of k is left
       in it.
     - traces run (``model_drain_fence``), ordering run
   * - A7
     - No protocol model covered the read-ahead, the CANCEL or the stale
       reports.
     - blocks a requirement
     - Both models follow the read-ahead and found V6.
     - ``make model``
   * - A8
     - The walk's claim of the index port in DECIDE adds a term to the bank's
       worst path, from the queue's read pointer to the index SRAM inputs.
     - risk
     - The claim is formed from registered state only. The bank was closed
       again at sign-off.
     - run r13
   * - A9
     - The top's corner region had about 4,400 um2 left below 54% utilization.
     - risk
     - The top was placed again with the change and its utilization measured.
     - run r13
   * - A10
     - With the drain waiting for the last stores of its interval in each bank,
       the drain figure stays above 2.0.
     - risk
     - Taken as found: the figure came to 2.2 (run r12). It stays open.
     - throughput runs (r11, r12)
   * - B1
     - All eight numbers are in use, bank 0 walks DRAIN(4), CLEAR(3) waits
       behind it, and the reopened 3 sends a burst of stores to bank 0. Its
       first store waits for CLEAR(3), the drain gives the ports to the stores
       once eight wait, no store can start, and the port stalls for good.
     - blocks a requirement
     - A drain does not give the ports to the stores while the head store waits
       for a clear.
     - axi and bus_reset runs, which hung on the RTL before the fix (V8)
   * - B2
     - The reused number 3 has no store in bank 0, and its DRAIN(3) waits there
       for the old CLEAR(3), which a waiting drain would pre-empt.
     - blocks a requirement
     - A DRAIN that waits for its number's clear does not count as waiting, so
       the clears go first.
     - parking run, workload run
   * - B3
     - The CLEAR cannot go out at the last write response, because the command
       slots of a bank are full or the command register is taken, and a number
       freed at the response reaches a bank before its CLEAR.
     - blocks a requirement
     - The number is freed in the cycle after the CLEAR goes out, never at the
       response.
     - workload run on nine seeds (r12)
   * - B4
     - A bank reports DRAIN(6) done with 6's line still in its output register,
       and a fail of 6 finds the drain finished, so a bank that ignores the
       CANCEL keeps the line past the sweep.
     - blocks a requirement
     - CANCEL(k) drops a line of k in the output register whatever the done
       state.
     - readahead run
   * - B5
     - A store of 6 parks six cycles after the last drain report of 6, and the
       flag of parked stores was read before its report.
     - risk
     - The flag is read only once the bypass holds the report of every store of
       the interval.
     - parking run
   * - B6
     - The credit rule was not stated, and either reading of it fails (three
       stores for two slots, or credits lost to parks at acceptance).
     - risk
     - The plan states the inequality and when a credit drops.
     - workload run, parking run
   * - B7
     - Four more store slots put the bank over 52% of its outline.
     - likely miss
     - Measured on the new layout: see run r13.
     - run r13
   * - B8
     - Twelve slots add a level to the path from the queue's read pointer to
       the index SRAM inputs.
     - likely miss
     - Measured at sign-off: see run r13.
     - run r13
   * - B9
     - The plan, the verification section and the L2 fix still said that a
       number is reused only when no entry carries it.
     - likely miss
     - The text states the retired entries, and the models were extended.
     - ``make model``
   * - V6
     - The message model: interval 0 is read ahead, its line waits in the write
       master, and a fail leaves no drain open. In the first cycle of the sweep
       the line matched the interval being written and was written.
     - blocks a requirement
     - A line of an interval being swept is never written.
     - traces run (``model_swept_line_written``), verdicts and random runs,
       which failed on the RTL before the fix
   * - V7
     - The testbench: a DRAIN that arrives at an empty drain queue while a
       clear is taken from the other queue was neither started nor queued, and
       its interval never finished.
     - blocks a requirement
     - The DRAIN skips the queue only when it is the command taken.
     - parking run, which hung on the RTL before the fix
   * - V8
     - The testbench: B1 seen as a hang of the axi and bus_reset runs.
     - blocks a requirement
     - As B1.
     - axi and bus_reset runs
   * - V9
     - The testbench: with retired entries holding their ways, the parking run
       parked three stores more than the specification allows once an interval
       has retired, and a directed store could not tell whether it found a way.
     - likely miss
     - A retired entry's way is free, a retired interval's park marker no
       longer makes stores park, and a clear re-reads a set that a store wrote
       after the clear's read.
     - parking and core_reset runs
   * - C1
     - Interval 4 is being written and the AXI4 slave stalls for a cycle. Bank 1
       has read its last line of 4, which is still in its skid register, so its
       DRAIN(4) report is owed, and its walk starts DRAIN(5) and reads 5's
       first lines behind it. The write master takes 4's line and holds 5's
       lines back until every bank has reported 4. The report waits until no
       line of any drain is in flight or in the skid register, and 5's lines
       keep both full, so neither interval ever finishes. Deeper queues at the
       write master only move the point at which it stops.
     - blocks a requirement
     - The report of DRAIN(k) waits only for lines of k. It goes out once no
       line of k is in flight or in the skid register, whatever lines of a
       later drain are there.
     - traces run case ``review_faults/c1_owed_report``, in which the RTL
       finishes with the report of DRAIN(0) owed while DRAIN(1) runs, and a
       fault patch whose report also waits for the output register hangs.
       Traces run (``model_owed_report_deadlock``) and the message model for
       deadlock (r21). The rule of the last variant of run r19 itself did not
       hang on that variant's RTL in 487 variants of the trace, because a
       stalled output line stops the line reads after two cycles and the next
       walk reads its first line four cycles after the last
   * - C2
     - With one queue of lines shared by the banks at the write master, banks 0,
       2 and 3 read interval 5 ahead and fill it while bank 1's last line of 4
       waits in its output register. Line 4 can never enter, 4 never finishes,
       and 5 is never written.
     - blocks a requirement
     - Each bank keeps one line slot of its own at the write master, and the
       banks share two overflow entries behind the slots.
       Ready is a register. At most as many banks whose slot will be full get
       ready as there are free overflow entries, each with an entry reserved.
       A bank's lines come in interval order, so its own slot always lets its
       lines of the interval being written through.
     - traces run (``model_overflow_reserve``, the reservation), and the
       message model for deadlock with one overflow entry (r21). In the RTL the
       write master's ready is a register and reserves an overflow entry for
       each bank whose slot will be full. The queue is not shared in full, so
       no RTL case of the lock-out exists. ``c2_later_overflow`` in the
       review cases puts a later interval's line in an overflow entry while a
       bank still holds 14 lines of the interval being written, which go
       through its slot and the free entry, and a patch that lets the later
       bank take the last entry too shows 13 crowded cycles and a later end of
       the interval (r23). On the RTL ``model_overflow_reserve`` never fills
       an overflow entry, so it does not reach the model's state
   * - C3
     - Interval 5 fails after bank 2 has read its last line of 5, which is
       still in flight or in its skid register, so its DRAIN(5) report is
       owed. The plan said what CANCEL(5) does to a drain in the queue or the
       walk and to a line in the output register, but not to an ended drain.
       A bank that keeps the line in its skid register, behind a line of 4
       that waits, can send it after the sweep, when the reopened 5 takes it
       for its own, and a report sent after the CANCEL finds no drain to
       count for.
     - likely miss
     - CANCEL(k) drops the owed report, and none is sent. In the same cycle it
       drops the lines of k in flight, in the skid register and in the output
       register. A line of the interval before k in the output register stays
       and is sent. The interface states it with its edges.
     - traces run cases ``review_faults/c3_cancel_skid`` (the last line of k
       in the skid register at the CANCEL) and
       ``review_faults/c3_cancel_flight`` (the last line of k in flight at the
       CANCEL), and ``model_cancel_owed_flight``. The fault patches send the
       report two cycles after the CANCEL, which shows at the bank's report
       only. The tracker ignores a late report, so the ports of ``stq_top`` do
       not change
   * - C4
     - The release 1.1 registers (skid register, the line's tag in flight, the
       walk's put-back, the clear engine) put the bank of run r19's last
       variant at 55.98% of release 1.0's core at placement, about 57.6% on
       the final layout, against 52 +- 2%. The corner region had about 7,100
       um2 left below 54%, and that variant's write master added 68,970 um2
       at synthesis.
     - likely miss
     - The store queue keeps its ten slots, the write master keeps one slot
       for each bank and two shared overflow entries instead of two lines for
       each bank, and the outlines are derived again from the measured areas
       within the caps of 1870 x 720 um and 24,300,000 um2: a bank of 1870 x
       696.36 um, a corner region of 1507.76 x 737.10 um and a bounding box of
       5317.92 x 4551.12 um (24.20 mm2).
     - bank placed at 50.71% of its rows, corner region at 49.3% in the
       placement that the L was derived from (r22), and the final layouts
       with the utilization check (r22,
       r22)
   * - C5
     - ``cmd_drn_ready`` arrives 3.0 ns into the cycle across the far path and
       drives, with no port register in the bank, the line read and the room
       that gates the walk's index claim, so both SRAM ports' enables wait for
       it while the line SRAMs' clocks run about 0.65 ns early.
     - risk
     - Accepted as a port budget. The path is held to the bank's 3.0 ns input
       budget, and a port register, which would cost a second skid register in
       every bank, is added only if sign-off shows the path short. As built,
       the ready reaches the line SRAMs' enables and the drain registers, and
       the index port's claims are formed without it.
     - bank sign-off timing of the port group (r22, r23)
   * - C6
     - A drain read ahead holds a way of a set whose line has no room, because
       the output and skid registers wait for the write master. The walk still
       issues an index read every cycle, drops the data and puts the set back,
       so the stores get the index port only once six of their ten slots
       are taken and a clear that is not urgent never runs until the verdict.
     - risk
     - The drain makes no index claim while it holds a way and its output
       line has waited two cycles for the write master.
     - workload run on nine seeds with the port accounting of ``make
       throughput``, request rate 100.0% on each (r21). ``c6_blocked_walk``
       in the review cases blocks a read-ahead drain for 81 cycles with no
       index read while a clear and three stores go on in its bank; with the
       claim rule taken out the walk reads the index in 80 of them and neither
       the stores nor the clear reach the index port (r23). Neither shows at
       the ports of ``stq_top``
   * - C7
     - The plan gave no drain figure for release 1.1. Its last variant in run
       r19 measured 1.93 cycles a line on average and 2.05 and 2.01 on seeds 4
       and 8, against at most 2.0 on every seed.
     - likely miss
     - The plan shows the release 1.1 figure of every seed, measured on the
       RTL with C1, C2 and C6 fixed: 1.68 to 1.91 cycles a line, 1.86 on
       average.
     - ``make throughput`` on seeds 1 to 9 (r21)
   * - C8
     - Neither protocol model covered the clear engine, the walk of one set a
       cycle with its put-back, the skid register, the owed done report and
       its CANCEL, or the write master's slots and overflow. C1 is a deadlock
       of the kind the message model checks.
     - blocks a requirement
     - Both models follow the bank line supply, and each counterexample is
       kept as a case.
     - ``make model``, three runs clean (r21), and the traces run
       (``model_owed_report_deadlock``, ``model_cancel_owed_flight``,
       ``model_cancel_owed_skid``, ``model_swept_overflow_line``,
       ``model_overflow_reserve``)
   * - V10
     - The testbench and the message model: on a sweep the write master
       dropped only the line at the head of a bank's queue, so a swept line
       read ahead behind an older line that waited stayed and could reach
       memory once its number opened again. The readahead run on seed 9 wrote
       wrong data (line 0a184a40 of interval 388).
     - blocks a requirement
     - Swept lines are dropped in every slot and overflow entry, and the sweep
       does not end while one is left at the write master or on a bank's drain
       bus.
     - traces run (``model_swept_overflow_line``), the directed
       case ``review_faults/swept_line``, in which a swept line behind an older
       one is written on the RTL of the last variant of run r19, and the
       readahead run on the simulator's seed 9 (``+verilator+seed+9``) and on
       100 seeds, which pass on the release 1.1 RTL (r21)
   * - Q1
     - The QoS fields were asked for in CTRL. The locked register run writes
       0xFFFF_FFFF to CTRL and expects 0x0000_07F1 back, so any new writable
       CTRL field reads back set and fails a locked run.
     - blocks a requirement
     - The fields sit in a register of their own, QOS at 0x48. The locked run
       expects ERROR only at 0x38 to 0x44 and 0xF4 to 0xFC, so it never probes
       that offset.
     - every locked run on the patched RTL, and the patched testbench's QOS
       register run (r24)
   * - Q2
     - The ECO took a clock leaf whose loads were all named CLK as a register
       leaf, and clock gates have such a pin. The four AWQOS flip-flops and
       ``urgent`` hung on leaves of the write master's clock gates, which the
       tree clocks 0.41 to 0.47 ns before the flip-flops beside them, so hold
       was -0.228 ns after routing and the repair added 15 delay cells on their
       outputs.
     - likely miss
     - A leaf serves only if every load is a register's clock pin. A new
       register takes a leaf with room or a twin of a register leaf's buffer.
     - ECO run of r24: hold +0.087 ns after routing by the router's
       extraction, and no delay cell on AWQOS
   * - Q3
     - Near-constant functions were never matched to the routed top, because
       random vectors can't tell them apart, so 76 copied gates (53 of them
       buffers) computed what a routed net already did, the address decodes of
       ``csr_addr`` among them (about 600 um2).
     - risk
     - A function of 16 sources or fewer is compared by its whole truth table
       and then taken from the routed top. Many-source near-constant functions
       are still copied.
     - cone report of r24 (209 gates copied, 113 nets taken) and ``equiv`` on
       the ECO; no own check counts duplicates left over
   * - Q4
     - The ECO grows the corner region's cells by about 3,770 um2, from 52.3%
       to about 52.6% against 52%.
     - risk
     - Q2 and Q3 take about 840 um2 off. What is left is the change itself.
     - utilization check on the ECO layout (r24)
   * - Q5
     - The interface gave no bound on when an interval leaves STATUS.in_use
       after its last write response, so with the level at the count every
       AWQOS could be either value, and a design that never lowered the urgency
       would pass.
     - likely miss
     - The interface says why the ports can't bound that edge, and gives a rule
       that can be checked: once STATUS reads the count below the level, with no
       interval opened and no QOS write since, every write presented two edges
       after the read carries the normal value.
     - the patched testbench's urgency run, which lowers the count below the
       level under that rule (r24)
   * - Q6
     - "AWVALID first high at edge a" had no meaning for a write that follows
       another with AWVALID high throughout.
     - risk
     - The interface defines the edge at which a write address is presented.
     - the patched testbench's AWQOS check of every write (r24)
   * - Q7
     - The 1.1 stitch put the two ``clk`` flip-flops of the register request's
       synchronizer into the ``hclk`` chain, behind their leader ``csr_req``,
       with no lockup latch. Shift mode times no hold between the two clocks,
       and with both pulsed together the ``clk`` tree arrives about 2.5 ns
       after the ``hclk`` tree, so the synchronizer's first stage would take
       ``csr_req``'s new value in the same shift and the chain would lose a bit.
     - blocks a requirement
     - The ECO moves the pair out of the ``hclk`` chain to a ``clk`` chain,
       changing scan connections only. The scan trace reports a chain that
       passes between clocks, and fails on it for release 1.2.
     - the scan trace with chains held to one clock, which fails on the 1.1
       layout (two hops) and passes on the ECO with chains of 4522, 4565,
       4537, 4509 and 65 flip-flops, and the scan shift simulation (r24)
   * - Q8
     - The ECO hung new loads on weak gates of the routed top (an inv_1 of the
       write master's issue term went from one load to five), so the AWQOS
       inputs had +0.043 ns of setup by the router's extraction and -0.009 ns
       at sign-off.
     - likely miss
     - A weak driver whose new loads sit over 50 um away gets a buffer beside
       it for them. A repair runs only on endpoints that the ECO left below the
       1.1 repair's margins, with every start cell and untouched net held.
     - sign-off of the ECO (r24)
   * - S1
     - The bank deepened to 703.92 um and the L to 5325.60 x 4558.68 um, but
       the plan's Cost and Floorplan sections, the integration notes and this
       table still gave 696.36 um, 24.20 mm2 and the notch from (0, 737.10).
       A core pair placed on the documented notch would overlap the south arm
       by 7.56 um. The top's box is then 22,294 um2 under its cap, so the top's
       cap, not the bank's, binds the bank at 185 rows.
     - blocks a requirement
     - The plan's Floorplan and Spare cells sections and the integration notes
       give the 1.3 outline from the built layout, and say that the top's cap
       binds the bank's depth.
     - ``make top-outline`` and the bank's floorplan check on the 1.3 layouts,
       and the integration figures of the release run (r25)
   * - S2
     - The trial rewired gates only: a spare flip-flop's D was driven, but its
       Q still reached only the scan chain, and the scratch configuration ran
       frozen, routing, antenna, drc and lvs alone. LVS compares the layout
       with the netlist written from the same edited database, so a trial that
       inverted AWQOS[0] would have passed. The own spare check failed on the
       trial's layout, since the used spares are no longer tied.
     - likely miss
     - The trial makes the module's second flip-flop a copy of a plain CSR
       register (the same data, reset and clock, half of its loads), and the
       scratch configuration, written from the top's, also runs equiv, rtl,
       slack, electrical, clocks and crossings. The spare check takes the
       change list and frees the spares that it names. The plan gives what a
       register made from a spare needs in each mode and the bank's path.
     - the trial's scratch sign-off and the spare check on its layout (r25)
   * - S3
     - Spare flip-flops have RESET_B tied high, and most leaves of the bank's
       reset tree are full: from five modules the nearest reset net with room
       was 172 to 431 um away, so a flag made from such a spare would need a
       long reset wire or stay unreset against the rule that ``rst_n`` alone
       clears every ``clk`` register.
     - risk
     - The spread modules sit among flip-flops, and a used spare takes its
       reset through the module's ``buf_8`` where the net is far. The own check
       measures the nearest reset net of each module's domain with room and
       holds it to 250 um.
     - the spare check on both final layouts: bank 140.0 um, top 73.0 um (r25)
   * - S4
     - The bank's input unit, whose port registers sit at the port edge, was no
       control unit of the plan, and 22 of its registers lay over 300 um from a
       module (358 um at most).
     - risk
     - ``u_in`` gets two modules of its own, and its registers count in the
       check's reach.
     - the spare check on the final bank (r25)
   * - S5
     - The tree builder made an 11-buffer branch for six spare flip-flops in the
       bank's empty corners, 70 uW for nothing, and the plan gave the spares'
       clock power as 0.6 mW without a source.
     - risk
     - Spread modules go to flip-flops, not to empty rows, so their flip-flops
       share leaves with real sinks. The check counts leaves that clock spares
       alone against the plan (none at the top, at most one a module in the
       bank, whose root has few ungated sinks), and the plan gives the clock
       power from the sign-off power of the bank.
     - the spare check on both final layouts and the sign-off power (r25)
   * - S6
     - The spare check passed a resized spare flip-flop, a spare clocked from
       behind a clock gate and a scan enable tied low, because it took kinds
       from instance names and accepted any clock net. The release build then
       showed repair upsizing a spare flip-flop at the top.
     - likely miss
     - Kinds come from the masters. CLK must reach the module's clock port
       through buffers and inverters only, SCE the ``scan_en`` port, and a tie
       may serve only its own module. The spare flip-flops are held by
       dont_touch as the gates are, except while the tree builder joins their
       clock pins.
     - ``tests/cases/spares_resized.tcl``, ``spares_gated_clock.tcl`` and
       ``spares_scan_enable_tied.tcl``, each failing the check alone (r25)
   * - L1
     - With the store pressure at ten live entries, seed 6 of ``make
       throughput`` drained at 2.04 cycles a line, over the 2.0 of each seed,
       and the summary still printed PASS, since it judged only the logs.
     - blocks a requirement
     - The pressure starts at eleven live entries, which keeps every seed at
       1.90 or less and the store mixes at 99.9% or more. The summary fails a
       seed that misses either throughput target, seen on the logs of that RTL.
     - ``make throughput`` and ``make -f tools/checks.mk check-mix`` (r26)
   * - L2
     - A load to bank 0 in 16 of every 17 requests and a store of the next
       interval to bank 0 in the 17th keep its store queue at seven, so the
       drain gave way to the stores for good (``stores_full``) and wrote 2 of
       its 40 lines in 10,000 cycles.
     - likely miss
     - The drain gives way while the queue is full for 128 cycles at most
       (``FULL_LIMIT``) before it takes the ports for a line.
     - ``load_stream/bank0_store_every17.txt`` in the top's extra bench (r26)
   * - L3
     - The bypass now takes the visible report straight from the bank pins,
       and an unsized synthesis put the far bank's report into the park count
       at about 8.8 ns against 7.3 ns.
     - risk
     - None in the RTL. Sign-off times these paths on the routed top, where
       they are not among the worst.
     - the top's sign-off slack (r26)
   * - L4
     - The plan said that each free SRAM cycle pair moves waiting work on,
       which L2 disproves without the second limit, and that a full queue's
       yield ends when no interval is left open, which holds only while the
       core pair keeps closing intervals.
     - likely miss
     - The plan gives the second limit and the bound that it sets.
     - the plan, Load probe pipeline and Bank line supply
   * - L5
     - The pressure counts parked and swept entries, so ten or more parked
       stores keep it on with no store in flight, and the drains then give way
       to every store.
     - risk
     - None. Parked stores make ``core_close_req`` ask for the close long
       before that, and the drain still reads a line every eight cycles of
       yield.
     - not run
   * - P1
     - Stores alone, two to each line, every interval rewriting the lines of
       the one before, offered in every cycle: 7 of 16 seeds under 99.9%, the
       worst at 99.854%. The drains that start with each interval held the
       seeded stores back until the store pressure at eleven live entries, and
       the bypass entries ran out.
     - likely miss
     - The store pressure starts at ten live entries. At nine the workload's
       worst drain rose to 1.93 cycles a line.
     - ``check-rate`` with ``+per_line=2 +same_lines`` on 16 seeds, and the
       top's extra bench run of it on nine (r27)
   * - P2
     - A function in the drain read the two probe flags and sets without taking
       them as arguments. A simulator that follows the standard strictly does
       not evaluate it again when only those change, so a clear or sweep write
       could pass a store that has read its set, and the netlist would differ.
     - risk
     - The compares are written out where they are used.
     - synthesis log (no warning), the bank's bench and equivalence (r27)
   * - P3
     - The plan's units list, its model section and the line supply still said
       that only the table gives a store its view of the ways, that only the
       oldest pending store uses the SRAM ports and that no claim reaches the
       store side, and the new text claimed two line cycles for every seeded
       store.
     - likely miss
     - The plan and the drain's comment state the passed-on outcome, the read
       ahead, the path of the line claim into the index write and the three
       cycles of a seeded store that reads the row before it.
     - the plan, Units, Bank line supply, Load probe pipeline and Protocol
       models
   * - P4
     - The line claim now reaches the index SRAM's enable through the row
       write and the index write, 21 cells from the index data register, and
       the read ahead adds a row compare before the line SRAM's address.
     - risk
     - None in the RTL. Sign-off times these paths on the routed bank.
     - the bank's sign-off slack (r27)
