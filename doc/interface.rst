=======================
humphreys-stq interface
=======================

``stq_top`` takes stores and load probes from the core pair and verdicts from
the lockstep checker at the inner corner, writes verified stores to the memory
controller over an AXI4 write master, and serves its registers to the
configuration fabric over an AHB-Lite slave. Every port is sampled and driven on
the rising edge of ``clk``, except the AHB-Lite slave on ``hclk``, the two
resets and the test ports. Inside, ``stq_top`` drives four copies of the bank
partition ``stq_bank``, whose own ports close this document.

The structure, clocking, reset lengths and recovery times are given in the
humphreys-stq plan. An "edge" below is a rising edge of the port's clock, and a
signal is "high at an edge" when it is high in the cycle that ends at that edge.


Ports of stq_top
================

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low. It is also ARESETn of the AXI4
       link and the reset of the core pair and the checker.
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - reset of the ``hclk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift mode. Selects the scan path, enables every clock gate and
       blocks every SRAM access.
   * - ``scan_in``
     - in
     - 5
     - ``clk`` (bits 3 to 0), ``hclk`` (bit 4)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 5
     - ``clk`` (bits 3 to 0), ``hclk`` (bit 4)
     - scan chain outputs

.. list-table:: Core request, load answer and verdict
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``core_req_ready``
     - out
     - 1
     - ``clk``
     - the queue takes a request at this edge
   * - ``core_req_store``
     - in
     - 1
     - ``clk``
     - 1 for a store, 0 for a load probe
   * - ``core_req_addr``
     - in
     - 32
     - ``clk``
     - byte address of the word. Bits 1 and 0 are ignored.
   * - ``core_req_data``
     - in
     - 32
     - ``clk``
     - store data, byte i in bits 8i+7 to 8i. Ignored for a load.
   * - ``core_req_strb``
     - in
     - 4
     - ``clk``
     - byte strobes of a store, bit i for byte i. Ignored for a load.
   * - ``core_req_close``
     - in
     - 1
     - ``clk``
     - the request is the last of the open interval
   * - ``core_rsp_valid``
     - out
     - 1
     - ``clk``
     - answer to a load probe, one cycle
   * - ``core_rsp_data``
     - out
     - 32
     - ``clk``
     - the word found. Bytes not hit read 0.
   * - ``core_rsp_hit``
     - out
     - 4
     - ``clk``
     - bit i is set when byte i was found in the queue
   * - ``core_close_req``
     - out
     - 1
     - ``clk``
     - asks the core pair to close the open interval
   * - ``chk_verdict_valid``
     - in
     - 1
     - ``clk``
     - a verdict in this cycle
   * - ``chk_verdict_pass``
     - in
     - 1
     - ``clk``
     - 1 for pass, 0 for fail

.. list-table:: AXI4 write master
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - write address ready
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk``
     - always 0
   * - ``m_axi_awaddr``
     - out
     - 32
     - ``clk``
     - line address times 16
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - always 0, one beat
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - always 3'b100, 16 bytes
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - always 2'b01, INCR
   * - ``m_axi_awlock``
     - out
     - 1
     - ``clk``
     - always 0
   * - ``m_axi_awcache``
     - out
     - 4
     - ``clk``
     - from CTRL.awcache
   * - ``m_axi_awprot``
     - out
     - 3
     - ``clk``
     - from CTRL.awprot
   * - ``m_axi_awqos``
     - out
     - 4
     - ``clk``
     - from QOS, by the queue's urgency
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - write data ready
   * - ``m_axi_wdata``
     - out
     - 128
     - ``clk``
     - the line, word w in bits 32w+31 to 32w
   * - ``m_axi_wstrb``
     - out
     - 16
     - ``clk``
     - byte strobes, bit 4w+i for byte i of word w
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - always 1
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - always 1 out of reset
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk``
     - ignored
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - write response

.. list-table:: AHB-Lite slave
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - the slave is selected
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - bits 7 to 0 give the register offset. Higher bits are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - only 3'b010 (word) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``ahb_hmastlock``
     - in
     - 1
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's transfer completes
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data, in the last cycle of an OKAY read, 0 otherwise
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 for OKAY, 1 for ERROR


Addresses
=========

A line is 16 bytes. For a request address ``addr``, the line address is
``addr[31:4]``, the word is ``addr[3:2]``, and strobe bit i covers byte i of the
word (little-endian). The hash gives the bank and the set:

- tag = ``addr[31:12]``
- fold = tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]}
- {set[5:0], bank[1:0]} = ``addr[11:4]`` ^ fold

Lines with the same bank and set share the four ways of that set. For example,
lines 0x0000_0000, 0x0000_1010, 0x0000_2020, 0x0000_3030 and 0x0000_4040 all
fall in set 0 of bank 0. The drain rebuilds ``addr[11:4]`` as {set, bank} ^ fold.


Core requests and load answers
==============================

A request is taken at an edge where ``core_req_valid`` and ``core_req_ready``
are both high, at most one per cycle. ``core_req_ready`` comes from a register
and does not depend on the request offered in the same cycle, so it is the same
for a load and for a store. A request that has not been taken may be changed or
withdrawn. Every request taken belongs to the open interval.

``core_req_ready`` is low in each of these cases, and may also be low for a few
cycles while a bank queue or the stores in flight are at their limits:

- while ``rst_n`` is low and during its recovery (see Resets in the
  humphreys-stq plan)
- while no interval is open
- after a failed verdict, until the sweep is done (see Intervals and verdicts)
- while the bypass has no entry that the next store could use (see Full sets
  and parked stores)
- for one cycle after loads to one and the same bank were taken at 16
  consecutive edges, so that the bank's stores, drain, sweep and clear get an
  SRAM cycle. The run counts from an edge that took no load to that bank, and
  the edge after it, at which no request is taken, starts the count again.

A load taken at edge n is answered eight cycles later. Its answer is loaded into
the output register at edge n+8, and ``core_rsp_valid`` is high for the one
cycle after that edge. This holds for every bank, with or without store and
drain traffic, so answers come in the order of the loads.

The answer is built byte by byte. For byte i of the load's word, let s be the
youngest store taken before the load that has strobe i set for that word,
leaving out the stores of intervals that failed before the load was taken.
Loads taken close to a failure are covered in Requests that meet.

- With no such store, ``core_rsp_hit[i]`` is 0 and the byte is 0.
- When the load is taken before the edge that accepts the write response of the
  last write of s's interval, ``core_rsp_hit[i]`` is 1 and the byte is s's byte.
- When the load is taken at or after that edge, either ``core_rsp_hit[i]`` is 1
  with s's byte, or it is 0 with the byte 0. The byte is then in memory, unless
  that write had an error response.

A store with no strobe set is taken and counted like any other and changes no
byte.


Intervals and verdicts
======================

Intervals carry numbers 0 to 7, used in ring order. After ``rst_n`` interval 0
is open and the others are free. A request with ``core_req_close`` high is the
last of its interval, and a load or a store may carry it. When it is taken the
interval closes, and the next number opens if it is free. Otherwise no interval
is open, and ``core_req_ready`` stays low until that number is free and opens.
An interval frees after it has been written to memory, or when it is swept.

Each cycle with ``chk_verdict_valid`` high carries one verdict, and verdicts may
come in consecutive cycles. The checker sends one verdict for each closed
interval, in interval order, and none for a swept interval.

- A verdict applies to the oldest closed interval that has no verdict yet.
- With no such interval, the verdict is held in the early-verdict register and
  applies to the next interval whose close is taken.
- A verdict that finds the early-verdict register full is dropped and counted in
  VERDICT_ERRORS.
- When a close is taken at the same edge that samples a verdict, the close is
  handled first. It takes the held verdict, if any, and the new verdict then
  applies by the rules above.

A pass lets the interval drain in its turn (see AXI4 write master).

A fail for interval k sweeps k and every younger interval up to the open one,
because the core pair restarts from the checkpoint that opened k. Older intervals
that passed keep draining. Requests may be taken at the two edges after the
one at which the fail applies, which is the edge that samples it or, for a
held verdict, the edge that takes the close, and none after them. Requests
taken at those edges belong to the swept intervals, and a close among them
opens no interval that survives.
``core_req_ready`` stays low until every bank has swept, the bypass holds no
store of a swept interval and the write master holds no line of one. Interval k
is then open again, with no stores, and
k+1 onward are free. Every verdict sampled after the edge at which the fail
applies and before the first edge at which ``core_req_ready`` is high again is
discarded and counted in VERDICTS_DISCARDED, and so is a verdict held in the
early-verdict register at the failure.


Full sets and parked stores
===========================

A store parks when its set holds no entry of its line for its own interval and
every way of the set holds a valid entry. A store to a line that has a
parked store parks too, whatever its interval, until the interval of that
parked store is free.

Each set of a bank also has a park marker. When a store parks in a set, the
marker takes that store's interval. A store that finds no entry of its line
for its own interval in a marked set parks, even when a way is free, and a
store that finds its own interval's entry is not affected. The marker is
removed when a CLEAR or SWEEP of the marked interval finishes in that bank.
The marker keeps the rule above for stores that were already on their way to
the bank when the first store parked. A parked store is held in the top, found by later loads
as any queued store is, and written after its interval's bank lines. Parking
changes no load answer and no memory contents. It shows only in
``core_close_req``, STATUS and PARKED_STORES. While ways free up, which stores
park depends on when they do, so only the data outcome is fixed.

``core_close_req`` comes from a register and is high while more than four
bypass entries hold parked stores. The core pair must follow this rule, with
``CLOSE_RESERVE`` = 4:

- For each interval I, let e be the first edge after I opened at which
  ``core_close_req`` is high.
- From e on, counting a request taken at e, at most four requests of I may be
  taken, and the last of them must carry ``core_req_close``.
- The rule applies to every interval, also to one opened while
  ``core_close_req`` is already high, and it holds even when ``core_close_req``
  falls before I closes.

The bypass keeps four entries for these requests, so a core pair that follows
the rule can always close its interval. A core pair that breaks it can stall
the port for good.


AXI4 write master
=================

Every write is a single 16-byte beat with AWID 0 and WLAST 1. A write is
presented at edge a when a is the first edge at which AWVALID is high with its
address, also where AWVALID stays high from the write before. It is issued once
both its AW and W handshakes have completed. A write presented at edge a
carries AWCACHE and AWPROT from CTRL as it holds at edge a-1, and AWQOS from QOS
as stated in Write QoS.

.. list-table::
   :header-rows: 1

   * - Write
     - AWADDR
     - WSTRB
     - WDATA
   * - bank line
     - line address times 16
     - the version's 16-bit byte mask
     - the version's bytes under the mask
   * - parked store
     - line address times 16
     - its strobes in bits 4w+3 to 4w for its word w, 0 elsewhere
     - its data in word w

Bytes whose strobe is 0 carry no meaning. A version's mask covers the bytes of
its own interval's stores and the bytes that it took over from the older live
version of the line when it was made. Older intervals have already written
those bytes, so writing them again changes nothing.

Intervals drain strictly in order. The drain of k goes to the banks at the
first edge, two or more cycles after its close is taken, at which every older
interval has passed, at most one older interval has a write not yet presented,
and CTRL.drain_en is 1. A verdict sampled at that edge, another command to the
banks or the end of an older interval's writes may delay it by a few cycles.
Its writes begin once k has passed and every older interval has issued its last
write. They are every bank line of k, in any order among the banks and sets,
and then k's parked stores in the order they were taken. Each line has at most
one bank-line write per interval. Clearing CTRL.drain_en holds back every drain
that has not gone to the banks, and one that has is written once k passes.

AWVALID and WVALID of a write are raised together, only after both handshakes
of the write before it, and its two handshakes may complete in either order or
together. ``m_axi_bready`` rises at the third ``clk`` edge after ``rst_n``
rises, so it is high at the fourth and every later edge until ``rst_n`` falls.
The number of writes outstanding is not fixed, and the responses are taken in
write order.

An interval retires after the response to its last write, whatever that
response is, and never before an older interval. A response other than OKAY
adds one to AXI_ERRORS, and when AXI_ERRORS was 0 its write address is captured
in AXI_ERROR_ADDR. The write is not retried. An interval with no stores issues
no write and retires when every bank has finished its drain.

After every write has an OKAY response, memory holds for each line the bytes of
the stores of passed intervals, applied in the order they were taken. No byte of
a store of a failed interval is ever written.

Write QoS
---------

The memory controller ranks its masters by AWQOS, and the core pair stalls once
every interval is in use, so the write master raises AWQOS as the queue fills.
The queue is urgent at edge t when STATUS.in_use at edge t-1 is at least
QOS.level. Urgency is a register, STATUS.urgent, and is 0 while ``rst_n`` is low
and at the first edge after it rises.

A write presented at edge a carries QOS.urgent_qos on AWQOS if the queue is
urgent at edge a-1, and QOS.normal_qos otherwise, each as QOS holds it at edge
a-1. AWQOS is held with the rest of AW while AWVALID waits for AWREADY, whatever
urgency or QOS do meanwhile.

STATUS.in_use changes at these edges:

- A request with ``core_req_close`` taken at edge n opens the next interval, if
  one is free, and that interval is counted from edge n+2 on. So a write
  presented at edge n+4 or later sees it.
- An interval leaves the count at the edge at which the tracker sends the banks
  the command that clears its lines. That edge comes after the one that takes
  the response to its last write, and waits behind sweeps and for room in the
  banks' command queues, so the number of cycles in between is not bounded at
  the ports. No interval leaves while one of its writes has no response.
- When no interval is free as a close is taken, the next interval opens at the
  edge at which an interval retires, and the count does not change at that
  edge.
- From a failed verdict until its sweep ends, the swept intervals stay in the
  count. At the sweep's end they leave it, and the failed interval is counted
  again as the open one. The sweep's end is not bounded at the ports either,
  and ``core_req_ready`` rises after it.

STATUS gives the count at the edge at which a read samples it, during the
read's access. Where the count can't be known from the ports, it can be read
there: once a read of STATUS returns in_use below the level, and since the edge that
it sampled no interval has opened and QOS has not been written, every write
presented two or more edges after the read's access ends carries
QOS.normal_qos.

A write to QOS takes effect at one ``clk`` edge w during its access, as for CTRL,
and the new values are held from edge w+1 on. A write presented at edge w+1 or
earlier carries the old QoS values, and urgency from a new level begins at edge
w+2, so a write presented at edge w+3 or later follows the new level.
A write to QOS in the cycle in which the write master presents an address
therefore changes the next address, never that one. The reset values keep every
write at AWQOS 0, and the level's reset value 15 keeps the queue from ever being
urgent.


AHB-Lite slave
==============

A transfer is sampled at an ``hclk`` edge where ``ahb_hsel`` and ``ahb_hready``
are high and ``ahb_htrans`` is NONSEQ or SEQ. With ``ahb_hsel`` high and IDLE or
BUSY, the slave gives a zero-wait OKAY. Bursts are handled one beat at a time.

A transfer is OKAY when it is a word (``ahb_hsize`` = 3'b010), ``ahb_haddr[1:0]``
is 0, the offset is in the register map and the access is allowed there. A read
of COUNT_CLEAR is allowed and returns 0. Every other transfer gets ERROR, with a
write to a read-only register doing nothing. ERROR takes two cycles, the first
with ``ahb_hreadyout`` low and the second with it high, ``ahb_hresp`` being 1 in
both. A transfer that is not a word or not word-aligned gets ERROR at once, and
one to an unmapped offset or a write to a read-only register gets it after the
wait states of the register crossing.

Each register access crosses to the ``clk`` domain and back, so the slave
inserts wait states (``ahb_hreadyout`` low, ``ahb_hresp`` 0) until it completes.
Their number is not fixed. While ``clk`` runs at 133 MHz and its domain is out of
reset, no transfer waits more than 16 ``hclk`` cycles. A read returns the
register's value at one ``clk`` edge during the access, and a write takes effect
at one ``clk`` edge.


Registers
=========

Offsets are taken from ``ahb_haddr[7:0]``. Counters are 32 bits wide and
saturate. CTRL, QOS and the counters are reset by ``rst_n`` only. Bits not listed
read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5354_5101
     - constant
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0031
     - configuration, below
   * - 0x08
     - STATUS
     - RO
     -
     - state, below
   * - 0x0C
     - COUNT_CLEAR
     - WO
     -
     - writing 1 to bit i clears the register at 0x10 + 4i (bits 0 to 9)
   * - 0x10
     - STORES
     - RO
     - 0
     - stores taken
   * - 0x14
     - LOADS
     - RO
     - 0
     - loads taken
   * - 0x18
     - PASSED
     - RO
     - 0
     - intervals retired after a pass
   * - 0x1C
     - FAILED
     - RO
     - 0
     - failed verdicts applied
   * - 0x20
     - LINES
     - RO
     - 0
     - AXI4 write addresses accepted
   * - 0x24
     - PARKED_STORES
     - RO
     - 0
     - stores parked, counted at acceptance for a store parked there and at
       the bank's park report otherwise; a report that comes after the
       store's interval was swept is not counted
   * - 0x28
     - VERDICT_ERRORS
     - RO
     - 0
     - verdicts dropped at a full early-verdict register
   * - 0x2C
     - VERDICTS_DISCARDED
     - RO
     - 0
     - verdicts discarded after a failure
   * - 0x30
     - AXI_ERRORS
     - RO
     - 0
     - write responses other than OKAY
   * - 0x34
     - AXI_ERROR_ADDR
     - RO
     - 0
     - write address of the first error response while AXI_ERRORS was 0
   * - 0x48
     - QOS
     - RW
     - 0x0000_0F00
     - write QoS, below

.. list-table:: CTRL
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - drain_en
     - 1
     - verified intervals may start to drain
   * - 7 to 4
     - awcache
     - 4'b0011
     - AWCACHE of every write
   * - 10 to 8
     - awprot
     - 3'b000
     - AWPROT of every write

.. list-table:: QOS
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3 to 0
     - normal_qos
     - 0
     - AWQOS of a write presented while the queue is not urgent
   * - 7 to 4
     - urgent_qos
     - 0
     - AWQOS of a write presented while the queue is urgent
   * - 11 to 8
     - level
     - 15
     - the queue is urgent while STATUS.in_use is at least this value; 9 to 15
       never make it urgent, and 0 always does

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - init_done
     - every bank has cleared its index after ``rst_n``
   * - 3 to 1
     - open
     - number of the open interval
   * - 4
     - none_open
     - no interval is open
   * - 8 to 5
     - in_use
     - intervals that are not free, 0 to 8
   * - 12 to 9
     - parked
     - bypass entries holding parked stores, saturating at 15
   * - 13
     - sweep
     - a sweep is in progress
   * - 14
     - close_req
     - the value of ``core_close_req``
   * - 15
     - urgent
     - the queue is urgent, see Write QoS

A counter whose event and clear fall on the same ``clk`` edge is cleared and
then counts that event, so it reads 1. Clearing AXI_ERRORS also lets
AXI_ERROR_ADDR capture the next error.


Resets at the ports
===================

The minimum lengths and recovery times of both resets are given in the section
Resets of the humphreys-stq plan.

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``rst_n`` is low
     - While ``hresetn`` is low
   * - ``core_req_ready``, ``core_rsp_valid``, ``core_close_req``
     - 0
     - unaffected
   * - ``chk_*``
     - ignored
     - unaffected
   * - ``m_axi_*`` outputs
     - 0 except the fixed AWSIZE, AWBURST and WLAST, so AWVALID, WVALID and
       BREADY are low
     - unaffected
   * - ``ahb_*`` outputs
     - ERROR for every transfer, as below
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0, and no transfer
       is taken

After ``rst_n`` interval 0 is open and the others free, no store is held, the
counters are 0 and CTRL holds its reset value. Loads taken before ``rst_n`` fell
get no answer, and writes or responses in flight on AXI4 are lost on both sides.
``hresetn`` changes no register and no ``clk`` port.

An AHB-Lite transfer meets ``rst_n`` as follows:

- A transfer sampled while ``rst_n`` is low, or at the first ``hclk`` edge after
  it rises, gets ERROR. It may first wait a few cycles when ``rst_n`` fell less
  than three ``hclk`` cycles before.
- A transfer sampled three ``hclk`` cycles and 20 ns or more after ``rst_n``
  rises (80 ns at 50 MHz) is served.
- A transfer sampled between these gets either.
- A transfer waiting when ``rst_n`` falls completes with ERROR, or with OKAY if
  its access had already been carried out. The registers are reset either way.

A transfer in progress when ``hresetn`` falls is abandoned. A write in it takes
effect completely or not at all.


Requests that meet
==================

Every case below follows from the rules above, and each is stated here so that
a testbench can check it.

Stores to one line
   Within one interval, stores to a line merge into one version, and where their
   strobes overlap the later store's byte wins. Stores of different intervals
   make one version each. Loads see the youngest byte, and memory receives the
   versions in interval order.

Stores to one set
   Stores to different lines of one set take different ways, however close
   together they are taken. When more lines are live in a set than it has ways,
   the extra stores park, and the outcome is the same as if they had not.

A store and a load to one word
   A load taken at any edge after a store finds the store's bytes, whether the
   store is on its way to its bank, written there, or parked. A load taken
   before a store never sees it.

A load and the drain of its line
   Draining does not change the answer. A drained version stays in the queue
   until its interval retires, and a load can miss its bytes only as stated in
   Core requests and load answers, after the write response for that line.
   Drain reads never delay a load.

Two drains and a stalled AXI4 slave
   The writes of interval k finish however long the slave stalls and however
   many lines of the next interval the banks have read ahead meanwhile. Every
   bank line of k is written before any write of the next interval, and the
   order among the banks and sets of one interval is free.

A failed verdict against lines read ahead
   No line of the failed interval is written, wherever it is when the fail
   applies: read from a bank's SRAMs, waiting in a bank, or taken by the write
   master. ``core_req_ready`` rises again only when the write master holds none
   of them. A line of an older interval that passed is still written.

A failed verdict against queued and parked stores
   No store of a swept interval reaches memory or the answer to any load taken
   after ``core_req_ready`` rises again. This holds for stores queued in a bank,
   stores on their way there, and parked stores. A load taken before the edge at
   which the fail applies is answered with those stores, as if nothing had
   failed. The answer to a load taken at that edge or in the cycles before
   ``core_req_ready`` falls is undefined, and the core pair discards it when it
   restarts.

A verdict before its close
   It is held in the early-verdict register and applies to the interval whose
   close is taken next, as a pass or as a fail. A second early verdict is dropped
   and counted.

A verdict and a close at one edge
   The close is handled first, as stated in Intervals and verdicts.

A full set and ``core_close_req``
   After ``core_close_req`` rises, each open interval may send only the
   requests that the rule in Full sets and parked stores allows, and every
   interval can then close.

AXI4 writes to one line
   All writes share one ID and are issued in order, so the memory controller
   completes them in that order. A line's writes come in interval order, and
   within an interval its bank line comes before its parked stores. An error
   response is counted and the interval retires without a retry.

Register accesses and events
   Each access is carried out at one ``clk`` edge, so it falls wholly before or
   after any event. Counter clears and CTRL changes act as stated in Registers
   and AXI4 write master.

AHB-Lite access during each reset
   The outcome is stated in Resets at the ports.


Ports of stq_bank
=================

The bank partition is driven only by ``stq_top``. Its own inputs go straight into
port registers, except ``cmd_drn_ready``, which the bank uses in the cycle it
arrives. Its own outputs come straight from registers, all on ``clk``. The
feedthroughs carry a far bank's buses across a near bank with no register. A
far bank's own ``ft_*`` inputs are tied low.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, released through the bank's own synchronizer. The top drives it
       from its synchronized core reset through a reset stage of its own, so
       the bank leaves reset at the fifth ``clk`` edge after ``rst_n`` of the
       top rises.
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``clk``
     - scan chains
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a load or a store for this bank
   * - ``req_store``
     - in
     - 1
     - ``clk``
     - 1 for a store, 0 for a load
   * - ``req_id``
     - in
     - 5
     - ``clk``
     - bypass entry of a store, returned in ``vis_id``
   * - ``req_set``
     - in
     - 6
     - ``clk``
     - set
   * - ``req_tag``
     - in
     - 20
     - ``clk``
     - tag
   * - ``req_word``
     - in
     - 2
     - ``clk``
     - word within the line
   * - ``req_data``
     - in
     - 32
     - ``clk``
     - store data
   * - ``req_strb``
     - in
     - 4
     - ``clk``
     - store byte strobes
   * - ``req_intv``
     - in
     - 3
     - ``clk``
     - interval of a store
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - a command
   * - ``cmd_op``
     - in
     - 2
     - ``clk``
     - DRAIN (0), SWEEP (1), CLEAR (2) or CANCEL (3)
   * - ``cmd_intv``
     - in
     - 3
     - ``clk``
     - interval of the command
   * - ``cmd_oldest``
     - in
     - 3
     - ``clk``
     - oldest interval that is not free, a level
   * - ``cmd_store_pressure``
     - in
     - 1
     - ``clk``
     - the top is short of bypass entries, so queued stores go first, a level
   * - ``cmd_drn_ready``
     - in
     - 1
     - ``clk``
     - the top takes the line in ``drn_*`` at this edge, a level from a top
       register, used with no port register
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - load answer, one cycle
   * - ``rsp_data``
     - out
     - 32
     - ``clk``
     - word of the youngest version, 0 where not hit
   * - ``rsp_hit``
     - out
     - 4
     - ``clk``
     - that version's mask for the word
   * - ``vis_valid``
     - out
     - 1
     - ``clk``
     - a store is finished, one cycle
   * - ``vis_id``
     - out
     - 5
     - ``clk``
     - its ``req_id``
   * - ``vis_parked``
     - out
     - 1
     - ``clk``
     - 1 when it was parked, 0 when written
   * - ``drn_valid``
     - out
     - 1
     - ``clk``
     - a drained line, held until taken. The next line can follow at the edge
       that takes it.
   * - ``drn_intv``
     - out
     - 3
     - ``clk``
     - its interval
   * - ``drn_set``
     - out
     - 6
     - ``clk``
     - its set
   * - ``drn_tag``
     - out
     - 20
     - ``clk``
     - its tag
   * - ``drn_data``
     - out
     - 128
     - ``clk``
     - the line, word w in bits 32w+31 to 32w
   * - ``drn_mask``
     - out
     - 16
     - ``clk``
     - its byte mask, bits 4w+3 to 4w for word w
   * - ``done_valid``
     - out
     - 1
     - ``clk``
     - a command is finished, one cycle
   * - ``done_op``
     - out
     - 2
     - ``clk``
     - its ``cmd_op``
   * - ``done_intv``
     - out
     - 3
     - ``clk``
     - its ``cmd_intv``
   * - ``crd_return``
     - out
     - 1
     - ``clk``
     - one store slot freed, one cycle
   * - ``init_done``
     - out
     - 1
     - ``clk``
     - the index is cleared after ``rst_n``, a level
   * - ``ft_req_i``, ``ft_req_o``
     - in, out
     - 85 each
     - ``clk``, no register
     - far bank's request bus, in at the port edge and out at the far edge
   * - ``ft_rsp_i``, ``ft_rsp_o``
     - in, out
     - 226 each
     - ``clk``, no register
     - far bank's response bus, in at the far edge and out at the port edge

The request bus packs the ports in their order, the first in the top bit, and
so does the response bus.

.. list-table::
   :header-rows: 1

   * - Request bus bits
     - Port
     - Response bus bits
     - Port
   * - 84
     - ``req_valid``
     - 225
     - ``rsp_valid``
   * - 83
     - ``req_store``
     - 224 to 193
     - ``rsp_data``
   * - 82 to 78
     - ``req_id``
     - 192 to 189
     - ``rsp_hit``
   * - 77 to 72
     - ``req_set``
     - 188
     - ``vis_valid``
   * - 71 to 52
     - ``req_tag``
     - 187 to 183
     - ``vis_id``
   * - 51 to 50
     - ``req_word``
     - 182
     - ``vis_parked``
   * - 49 to 18
     - ``req_data``
     - 181
     - ``drn_valid``
   * - 17 to 14
     - ``req_strb``
     - 180 to 178
     - ``drn_intv``
   * - 13 to 11
     - ``req_intv``
     - 177 to 172
     - ``drn_set``
   * - 10
     - ``cmd_valid``
     - 171 to 152
     - ``drn_tag``
   * - 9 to 8
     - ``cmd_op``
     - 151 to 24
     - ``drn_data``
   * - 7 to 5
     - ``cmd_intv``
     - 23 to 8
     - ``drn_mask``
   * - 4 to 2
     - ``cmd_oldest``
     - 7
     - ``done_valid``
   * - 1
     - ``cmd_store_pressure``
     - 6 to 5
     - ``done_op``
   * - 0
     - ``cmd_drn_ready``
     - 4 to 2
     - ``done_intv``
   * -
     -
     - 1
     - ``crd_return``
   * -
     -
     - 0
     - ``init_done``


Bank protocol
-------------

- The top sends at most one request per cycle, and a command may come in the
  same cycle as a load or a store.
- The top sends the stores of one bank in the order it took them from the core
  pair.
- A load sampled by the bank's port register at edge m is answered by
  ``rsp_*`` loaded at edge m+5. Loads take no credit and never wait.
- A store needs a credit. The top holds ``BANK_QUEUE`` = 10 credits for each
  bank after ``rst_n``, and each ``crd_return`` pulse gives one back. Commands
  take no credit. They wait in a queue of their own, and the top keeps at most
  ``CMD_QUEUE`` = 4 sweeps and clears on their way to a bank, counted from its
  done reports, and at most two drains whose writes are not all presented.
- Stores start in the order they arrive, and commands run beside them. A SWEEP
  waits until every store that reached the bank before it has decided and
  written, and holds the store side while it runs. The top accepts no request
  between a failed verdict and the end of its sweep, so no store of a swept
  interval arrives after the SWEEP. The top sends every store to its bank at
  the edge after it takes it from the core pair, unless the store parks at
  acceptance, and sends DRAIN(k) only after k's close, so every store of k
  reaches the bank before DRAIN(k). The bank starts DRAIN(k) once every store
  of k that has reached it has made its last write or parked, or has decided
  and waits to write, and it reads no line of k before the last store of k to
  that line has made its last write. A DRAIN that waits for its stores lets a
  SWEEP go first. The top
  sends CLEAR(k) only after k's last write response, so younger stores never
  change k's entries. A CLEAR's index write
  to a set waits while a store has read that set and not yet decided, and a
  decided store writes only the way it takes, so no cleared entry comes back.
  A done report can therefore come before the visible reports of stores of
  other intervals.
- A waiting DRAIN starts before any SWEEP, because the write master takes lines
  in interval order. SWEEPs and CLEARs leave their queue in the order they
  came. A CLEAR runs beside the DRAINs and SWEEPs, so it can start and finish
  while one of them runs.
- A store that finds its line's entry for its own interval writes the bytes
  under its strobes and ORs the strobes into the mask. Otherwise it takes an
  invalid way and writes the whole row, with the youngest older version of the
  line merged under it and that version's mask ORed with the strobes (zero
  without an older version). With no invalid way, or with the set's park
  marker set, it writes nothing (see Full sets and parked stores).
- Each store gets exactly one ``vis_valid`` report, in the order the stores
  arrived, after its last write or with ``vis_parked`` = 1 when it wrote
  nothing. This includes a store that a later SWEEP removes.
- The load answer is the youngest valid version of the line, ranked by
  (interval - ``cmd_oldest``) mod 8 with larger younger. The load uses
  ``cmd_oldest`` as it stood when it read the index, even when the value
  changes before its compare. Entries of an interval whose CLEAR the bank's
  port register sampled at an edge before the edge of the load's index read
  are no version; at that same edge the load still finds them, with the old
  ``cmd_oldest``. ``rsp_hit`` is its mask for the word, and bytes
  not hit read 0. With no version, both are 0.
- DRAIN(k) sends every line of k on ``drn_*``, one line at each edge where
  ``drn_valid`` and ``cmd_drn_ready`` are both high, so a line can go at every
  edge while ``cmd_drn_ready`` stays high. It then reports done. The entries of
  k stay valid. The top may send DRAIN(k) before k's verdict and take lines of
  k before it. Lines of the next DRAIN can follow those of k on ``drn_*`` at
  once.
- The done report of DRAIN(k) is loaded into ``done_*`` at an edge after the one
  that loads the last line of k into ``drn_*``, or with no line of k in the
  bank, without a line. It can come before the top has taken the last line. It
  waits for no line of another DRAIN. Lines of the next
  DRAIN that wait in ``drn_*`` and in the bank, because the top does not take
  them, never hold it back.
- While the top does not take its lines, a DRAIN soon stops claiming the SRAM
  ports, so the stores of the bank go on being written and reported, and its
  CLEARs finish.
- CANCEL(k) names the last DRAIN sent and may come at any time after it. It
  acts only on work of interval k. Let m be the edge at which the bank's port
  register samples it. The bank drops DRAIN(k) from its drain queue, or stops
  its walk if the walk is on DRAIN(k), and drops every line of k it holds, in
  flight from the line SRAMs, in its skid register and in ``drn_*``. The top can
  still take a line of k at edge m+1 or m+2, and none after m+2. A line of an
  older interval stays valid and is still sent.
- CANCEL(k) acts the same way on a DRAIN(k) that has read its last line and
  whose done report is still owed, because a line of k is in flight or in the
  skid register. The owed report is dropped and none is sent, and the line of
  k is dropped wherever it is. In a bank that has already reported DRAIN(k),
  CANCEL(k) still drops a line of k in ``drn_*``.
- CANCEL takes no queue slot and gets no done report. A report of the DRAIN that
  it cancels can still be loaded at edge m+1, and none is loaded after it.
- SWEEP(k) and CLEAR(k) invalidate every entry of k and then report done.
- The top sends CLEAR(k) at k's last write response and reuses the number k
  without waiting for its report. From the edge after the bank's port register
  samples CLEAR(k), the entries of k are no version for a load or a store's
  seed, and they keep their ways until the clear has passed them. A store of
  interval k waits at the head of the store queue, and a DRAIN(k) in its
  queue, until CLEAR(k) has finished in that bank. Such a DRAIN does not count
  as waiting. A store may take the way of a retired entry as a free way, and a
  park marker of a retired interval no longer makes a store park. The top
  counts the CLEAR reports only for its command slots.
- Each command but CANCEL gets exactly one ``done_valid`` report, except that a
  DRAIN that a CANCEL stops gets at most one. DRAIN reports come in the order
  of the drains, SWEEP reports in the order of the sweeps and CLEAR reports in
  the order of the clears. Reports of different kinds come in any order, so a
  SWEEP can report before a CLEAR sent ahead of it.
- While ``rst_n`` is low every output of the bank but the feedthroughs is 0.
  After its release the bank writes valid = 0 to all 64 index rows and then
  raises ``init_done``. The top sends nothing until ``init_done`` is high.
