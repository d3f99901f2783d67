==============================
tex_l1 interface specification
==============================

``tex_l1`` has two request lanes from the texture address unit on the west edge, two
credited return lanes to the texture filter unit on the east edge, a miss port and a
fill port to L2 on the north edge, and an AHB-Lite register slave, a TAP, scan, clock
and reset pins on the south edge. This document gives what is seen at those ports and
registers. The design behind them is described in the specification.

A transfer on a valid and ready pair happens at a rising edge of its clock at which
both are high. A budget is the part of the cycle taken outside the block, as an input
or output delay against the mean clock arrival at the port registers (the
specification, section Port budgets). Lane *i* is 0 or 1. Each input is driven by
``BUFx2_ASAP7_75t_R`` and each output is loaded with 5 fF.

Ports
=====

Ports are listed in the order of the ``tex_l1`` port list.

Clock and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     - none
     - clock
     - core clock, 900 MHz
   * - ``rst_n``
     - 1
     - in
     - none
     - 1.0 ns maximum delay
     - core reset, active low, asynchronous, synchronized inside on both edges
   * - ``cold_rst_n``
     - 1
     - in
     - none
     - 1.0 ns maximum delay
     - reset shared with L2, active low, asynchronous, synchronized inside on both
       edges

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``req{i}_valid``
     - 1
     - in
     - ``clk``
     - 445 ps
     - a request is offered
   * - ``req{i}_ready``
     - 1
     - out
     - ``clk``
     - 445 ps
     - the lane takes a request at this edge if valid is high
   * - ``req{i}_addr``
     - 48
     - in
     - ``clk``
     - 445 ps
     - byte address, bits 4:0 ignored
   * - ``req{i}_wave``
     - 4
     - in
     - ``clk``
     - 445 ps
     - wave, one of 16
   * - ``req{i}_tag``
     - 16
     - in
     - ``clk``
     - 445 ps
     - return tag, returned unchanged

Returns
-------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``ret{i}_valid``
     - 1
     - out
     - ``clk``
     - 500 ps
     - one sector is returned in this cycle
   * - ``ret{i}_data``
     - 256
     - out
     - ``clk``
     - 500 ps
     - the sector, byte *k* in bits 8\ *k* + 7 to 8\ *k*
   * - ``ret{i}_tag``
     - 16
     - out
     - ``clk``
     - 500 ps
     - the request's return tag
   * - ``ret{i}_wave``
     - 4
     - out
     - ``clk``
     - 500 ps
     - the request's wave
   * - ``ret{i}_credit``
     - 1
     - in
     - ``clk``
     - 500 ps
     - one credit for each cycle in which it is high

Lane 0's returns leave from the north half of the east edge and lane 1's from the
south half.

L2 --

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``l2_req_valid``
     - 1
     - out
     - ``clk``
     - 610 ps
     - a sector read is offered to L2
   * - ``l2_req_ready``
     - 1
     - in
     - ``clk``
     - 610 ps
     - L2 takes the read at this edge if valid is high
   * - ``l2_req_addr``
     - 43 (47:5)
     - out
     - ``clk``
     - 610 ps
     - sector address, bits 47:5 of the request address
   * - ``l2_req_id``
     - 10
     - out
     - ``clk``
     - 610 ps
     - {epoch, bank[2:0], entry[5:0]}
   * - ``l2_fill_valid``
     - 1
     - in
     - ``clk``
     - 610 ps
     - a fill is delivered in this cycle
   * - ``l2_fill_id``
     - 10
     - in
     - ``clk``
     - 610 ps
     - the id of the read that it answers
   * - ``l2_fill_data``
     - 256
     - in
     - ``clk``
     - 610 ps
     - the sector, byte *k* in bits 8\ *k* + 7 to 8\ *k*

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``hclk``
     - 1
     - in
     - none
     - clock
     - fabric clock, 500 MHz
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - 1,000 ps
     - bus reset, active low, released on a rising edge of ``hclk``
   * - ``hsel``
     - 1
     - in
     - ``hclk``
     - 1,000 ps
     - slave select
   * - ``haddr``
     - 12
     - in
     - ``hclk``
     - 1,000 ps
     - byte offset
   * - ``htrans``
     - 2
     - in
     - ``hclk``
     - 1,000 ps
     - transfer type
   * - ``hwrite``
     - 1
     - in
     - ``hclk``
     - 1,000 ps
     - write when high
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - 1,000 ps
     - transfer size, only 3'b010 (word) is accepted
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - 1,000 ps
     - write data
   * - ``hready``
     - 1
     - in
     - ``hclk``
     - 1,000 ps
     - the previous transfer has completed on the bus
   * - ``hreadyout``
     - 1
     - out
     - ``hclk``
     - 1,000 ps
     - this slave's transfer completes
   * - ``hresp``
     - 1
     - out
     - ``hclk``
     - 1,000 ps
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - 1,000 ps
     - read data

TAP
---

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``tck``
     - 1
     - in
     - none
     - clock
     - test clock, 50 MHz
   * - ``tms``
     - 1
     - in
     - ``tck``
     - 10 ns
     - test mode select, sampled on the rising edge
   * - ``tdi``
     - 1
     - in
     - ``tck``
     - 10 ns
     - test data in, sampled on the rising edge
   * - ``trst_n``
     - 1
     - in
     - none
     - 1.0 ns maximum delay
     - TAP reset, active low, asserts and releases asynchronously
   * - ``tdo``
     - 1
     - out
     - ``tck``
     - 5 ns, 2.5 ns in ``shift`` and ``capture``
     - test data out, changes on the falling edge

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 16 44

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - 5 ns at 10 ns
     - 1 shifts the chains, 0 in ``func`` and ``capture``
   * - ``test_mode``
     - 1
     - in
     - none
     - static
     - 1 in ``shift`` and ``capture``, 0 in ``func``
   * - ``scan_in``
     - 17
     - in
     - ``clk``, ``hclk`` for bit 16
     - 5 ns at 10 ns
     - chain inputs
   * - ``scan_out``
     - 17
     - out
     - ``clk``, ``hclk`` for bit 16
     - 5 ns at 10 ns
     - chain outputs, not timed in ``func``

In ``shift`` and ``capture`` the three clocks run at 10 ns and all ports have 5 ns
each way. Chain 2\ *b* + *h* (*b* = 0 to 7, *h* = 0, 1) runs from ``scan_in[2b+h]``
through a segment of the top's ``clk`` flops and the chains 2\ *h* and 2\ *h* + 1 of
bank *b* to ``scan_out[2b+h]``. Chain 16 runs from ``scan_in[16]`` through the top's
``hclk`` flops to ``scan_out[16]``. The TAP controller, instruction register and BIST
request are not on a chain.

Requests
========

Each lane takes at most one request per cycle. The lane's input stage holds two
requests, the input register and one skid entry, and ``req{i}_ready`` comes from a
flop. Ready is low in a cycle if any of these holds:

- the core is in reset, in the initialization after a reset, waiting to start BIST,
  in BIST, or in the initialization after BIST,
- an invalidation is in progress,
- the skid entry is full,
- a bubble request of the lane is set, in alternate cycles.

Otherwise ready is high. An offer on ``req{i}_valid`` may be withdrawn or changed before
it is taken, and only the request present at a transfer edge is taken.
The skid entry fills when a request is taken while the input
register holds a request that cannot launch, and ready falls in the next cycle. No
taken request is lost.

A request launches when its bank has a credit for this lane and the lane has a free
return buffer slot. A bank gives each lane four credits, one per entry of its input
queue. A lane has 64 slots, so at most 64 requests of a lane have launched and not
returned, and with the input register and skid entry at most 66 have been taken and not
returned. Requests of one lane launch in the order in which they were taken, so a
request that cannot launch holds back the requests behind it in its lane, whichever
bank they address.

A bank serves one request per cycle from both lanes together. With the two lanes on
different banks, and credits returned at the same rate, each lane returns one sector
per cycle, 64 bytes per cycle in all. The sign-off goal is at least 62 bytes per cycle
(``hit_bytes_per_cycle``, testbench run ``peak``).

The hit latency is at most 12 cycles, from the edge of the transfer to the edge at
which the filter unit first samples ``ret{i}_valid`` for it, for a hit whose wave has
no other request outstanding in the lane, whose bank has no other request and whose
lane has no other return waiting (``hit_latency_cycles``, testbench run ``latency``).
Other hits, misses and replays take longer, with no fixed bound.

Returns
=======

``ret{i}_valid`` is high for one cycle per sector, and data, tag and wave are valid in
that cycle only. A return leaves on the lane that took its request. Within one lane
and one wave, returns leave in the order in which the requests were taken. Between
waves, and between lanes, the order is free. Every request taken while the core runs
is returned exactly once, unless a reset or BIST flushes it (see Resets).

The data is the 32-byte sector of the request address as delivered by L2. A request is
never returned with data from before an invalidation that completed before it was
taken.

After ``rst_n`` the lane holds 8 credits (``RET_CREDITS``). It spends one for each
cycle with ``ret{i}_valid`` high and gains one for each cycle with ``ret{i}_credit``
high. At each edge, the returns sent since ``rst_n`` less the credits received never
exceed 8. Credit pulses while the core is held in ``rst_n`` are ignored. BIST does not
change the count, and credit pulses during BIST are counted. A return that BIST cuts
before it reaches the port is not sent and keeps its credit.

L2
==

``l2_req_valid``, ``l2_req_addr`` and ``l2_req_id`` come from the output register of
the L2 request port, and ``l2_req_ready`` goes only to that port's own logic. The
request port and the fill pin registers stand in the north ends of the channels
below their pins, with a full ``clk`` cycle to the spine. Once ``l2_req_valid`` is high, it stays high
with the same ``l2_req_addr`` and ``l2_req_id`` until the edge at which
``l2_req_ready`` is high. Only a reset withdraws it without a transfer, and L2 must
accept that. While ``l2_req_ready`` stays high, one read can be taken at every edge.
Reads are offered in the order in which the miss port chooses them. The request port
adds one cycle between the miss port and ``l2_req_valid``, and misses have no latency
bound. ``l2_req_addr`` is bits 47:5 of the address, {line tag, set, bank, sector}.
``l2_req_id`` is {epoch, bank, entry}. An id is not requested again until its fill has
arrived, except after ``cold_rst_n``.

L2 must answer each read with one fill that carries the read's id and the 32 bytes of
its sector. Fills may come in any order and after any latency, at most one per cycle,
and are taken in each cycle with ``l2_fill_valid`` high, with no back-pressure. A fill
is dropped when its epoch bit differs from the current epoch, when its entry is not
waiting for a fill, or when it arrives while the core is in reset or BIST.

The epoch is cleared to 0 while ``cold_rst_n`` is low and flips each time the core
leaves a reset by ``rst_n`` or ``cold_rst_n``, once at the later release when both were
low. The first reads after ``cold_rst_n`` therefore carry epoch 1. BIST does not flip
it.

The cache counts the reads that L2 takes at the pins in two counts, one for each value
of the epoch bit of ``l2_req_id``, and each fill at the pins counts down the count of
its own epoch bit. Reads taken in the edges after ``rst_n`` falls are counted until
``l2_req_valid`` falls, and every fill is counted, in reset and BIST too. The counts
are kept through ``rst_n`` and BIST and are cleared only by ``cold_rst_n``. L2 drops
every read that it owes while ``cold_rst_n`` is low, and it must not deliver a fill for
a read that it has not taken, which an RTL assertion checks. ``STATUS.FILLS_OWED`` is 1
while either count is not zero.

After a release of ``rst_n``, reads that carry the new current epoch can still be owed
from before an earlier release. Initialization then does not end, and ready stays low,
until all of them have been answered. Their fills are dropped because no entry waits
for them. No fill owed from before a release of ``rst_n`` is therefore ever accepted,
for any sequence of ``rst_n``. BIST starts only after every owed fill has arrived
(section TAP), and a BIST run cut short by ``trst_n`` keeps the epoch and the counts.

Registers
=========

The slave answers AHB-Lite transfers with ``hsel`` high, ``htrans`` NONSEQ or SEQ, and
``hready`` high in the address phase. IDLE and BUSY transfers answer OKAY with no wait
state and have no effect. All registers are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 12 48

   * - offset
     - name
     - access
     - clock
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - ``hclk``
     - 0x54310001
     - design identifier, constant
   * - 0x004
     - CTRL
     - RW
     - ``clk``
     - 0
     - bit 0 INVALIDATE, other bits read 0
   * - 0x008
     - STATUS
     - RO
     - ``hclk``
     - 0x1 (IDLE)
     - bit 0 IDLE, bit 1 INVALIDATING, bit 2 BIST_ACTIVE, bit 3 FILLS_OWED, other bits
       read 0
   * - 0x00C
     - HIT_COUNT
     - RW
     - ``clk``
     - 0
     - tag hits of new requests
   * - 0x010
     - MISS_COUNT
     - RW
     - ``clk``
     - 0
     - L2 reads sent

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - field
     - behaviour
   * - CTRL.INVALIDATE
     - A write of 1 starts an invalidation. Ready can still be high at the first two
       ``clk`` edges after the write's OKAY, and requests taken then are returned with
       data from before the invalidation. The bit reads 1 until all sectors have
       been invalidated and then clears. A write of 0, or of 1 while an invalidation
       runs, has no effect. The start of BIST clears it, because the initialization
       after BIST leaves all sectors invalid.
   * - STATUS.IDLE
     - 1 when every request taken at the request pins of either lane has left at the
       return pins or been flushed, during BIST included.
   * - STATUS.INVALIDATING
     - 1 while an invalidation runs, the same as CTRL.INVALIDATE.
   * - STATUS.BIST_ACTIVE
     - 1 while BIST runs, from its start after the wait for the lanes until the
       engines complete or the request falls. It is 0 during the wait and the
       initialization after BIST.
   * - STATUS.FILLS_OWED
     - 1 while, for either value of the epoch bit, the L2 reads taken at the pins
       (``l2_req_valid`` and ``l2_req_ready`` high) outnumber the fills received at the
       pins (``l2_fill_valid`` high). The counts are cleared by ``cold_rst_n`` alone
       and kept through ``rst_n`` and BIST (section L2).
   * - HIT_COUNT
     - Adds each request of either lane that finds its sector valid at its tag lookup,
       up to two per cycle. Waiters and replays do not count. Any write clears it,
       whatever the data. Wraps at 2\ :sup:`32`.
   * - MISS_COUNT
     - Adds each L2 read that a bank sends, further entries included. Any write clears
       it. Wraps at 2\ :sup:`32`.

HIT_COUNT and MISS_COUNT are reset by ``rst_n`` and ``cold_rst_n`` only, so BIST leaves
them unchanged. CTRL is reset by either reset and at the start of BIST.

STATUS is read in ``hclk`` from synchronized copies of its fields, each field
synchronized on its own. IDLE and FILLS_OWED are defined by transfers at the pins, and
they show the pins as they stood at most three ``clk`` and four ``hclk`` cycles before
the address phase. INVALIDATING and BIST_ACTIVE show the core's state within the same
bound. One read can combine fields from different cycles. While ``rst_n`` or
``cold_rst_n`` is asserted STATUS reads its reset value, 0x1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - response
   * - read of ID or STATUS, in any state of the core
     - OKAY with no wait state
   * - write to ID or STATUS
     - OKAY with no wait state, no effect
   * - access to CTRL or a counter while the core runs, the wait before BIST included
     - wait states for the crossing, then OKAY, with no fixed number of wait states
   * - access to CTRL or a counter while the core is in reset, initialization or BIST,
       including one that was waiting when the reset or BIST came
     - ERROR, with no effect
   * - ``hsize`` other than word, or ``haddr[1:0]`` not 0
     - ERROR, with no effect
   * - offsets 0x014 to 0xFFC
     - ERROR, with no effect

ERROR takes two cycles, the first with ``hreadyout`` low, as AHB-Lite requires. A
register write takes effect in the core before its OKAY is given.

TAP
===

The TAP runs on ``tck`` and follows IEEE 1149.1 in its controller, instruction register
and BYPASS and IDCODE registers. The block's ports are not chip pins, so it has no
boundary-scan register. EXTEST, SAMPLE and PRELOAD belong to the chip's TAP, and their
codes act as BYPASS here. ``trst_n`` clears the controller to
Test-Logic-Reset and loads IDCODE into the instruction register, asynchronously. The
instruction register is 4 bits and captures 4'b0001. Codes not in the table act as
BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - instruction
     - code
     - data register
     - use
   * - IDCODE
     - 4'b0001
     - IDCODE, 32 bits
     - selected after Test-Logic-Reset, captures 32'h17E710F3
   * - BIST_START
     - 4'b1000
     - BYPASS, 1 bit
     - requests BIST
   * - BIST_STATUS
     - 4'b1001
     - BIST_STATUS, 59 bits
     - captures the done flag and the fail flags
   * - BYPASS
     - 4'b1111
     - BYPASS, 1 bit
     - captures 0

The BIST request is set when the controller is in Run-Test/Idle with BIST_START
loaded. It is cleared by ``trst_n``, by Test-Logic-Reset, or by Update-IR of another
instruction. At the rise of the request as seen in the core, ready falls on both lanes
and the core waits until both lanes are idle and no fill is owed, and then 16 cycles
more. BIST then starts and runs all engines to completion, which takes about 2,560
``clk`` cycles (2.85 us), or stops early when the request falls. When all engines
complete, the core initializes and ready rises, whether or not BIST_START is still
loaded. BIST runs again only at the next rise of the request. A request that falls
during the wait ends the wait, and BIST does not run. With no request outstanding and
no fill owed the wait takes about 20 ``clk`` cycles. Otherwise it lasts until the
filter unit has returned the credits and L2 the fills that the outstanding requests
need. To run BIST, load BIST_START, stay at least 200 ``tck`` cycles (4 us) in
Run-Test/Idle, then load BIST_STATUS and shift its register out. With requests
outstanding, the 200 cycles count from the rise of STATUS.BIST_ACTIVE.
Loading BIST_STATUS clears the request, which ends BIST early if it had not completed,
and the done flag then reads 0.

BIST_STATUS is shifted out least significant bit first. A fail flag is 1 when a read
of that macro returned a wrong word. The fail flags are loaded when all engines
complete and read 0 while done is 0. Done is cleared at each BIST start and by
``rst_n``, and otherwise holds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bit
     - flag
   * - 0
     - done, all engines completed
   * - 1 + 6\ *b*
     - bank *b* data SRAM 0 (bytes 15:0), *b* = 0 to 7
   * - 2 + 6\ *b*
     - bank *b* data SRAM 1 (bytes 31:16)
   * - 3 + 6\ *b* + *w*
     - bank *b* tag SRAM of way *w*, *w* = 0 to 3
   * - 49
     - lane 0 completion table
   * - 50
     - lane 1 completion table
   * - 51 + *k*
     - lane 0 return buffer *k* (sector bits 64\ *k* + 63 to 64\ *k*), *k* = 0 to 3
   * - 55 + *k*
     - lane 1 return buffer *k*

For example, bit 48 is the tag SRAM of way 3 in bank 7.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - both lanes to one bank in one cycle
     - The bank serves one and then the other. The lane that goes first follows the
       bank's alternating pointer and is free. The second is not fresh, so the latency
       bound does not apply to it.
   * - both lanes to one valid sector in one cycle
     - Both are returned, each on its own lane, with the same data, and both count in
       HIT_COUNT.
   * - both lanes to one absent sector in one cycle
     - One L2 read. The first allocates a miss entry and the second joins it as a
       waiter. Both are returned after the fill.
   * - a request to a sector already outstanding
     - It joins the newest entry for that sector as a waiter, and no L2 read is sent.
   * - a full waiter list (a fifth request to an outstanding sector)
     - It allocates a further entry for the same sector, which sends a second L2 read
       with the same ``l2_req_addr`` and another id. Later requests join the newest
       entry. Each entry's waiters are returned after its own fill. Both fills write
       the same data.
   * - misses to both sectors of one absent line
     - The first takes a victim way. The second finds the new tag and takes an entry
       of its own on that way. Two L2 reads.
   * - more absent lines in one set than free ways
     - Up to four lines of a set can be outstanding. A request for a fifth absent line
       stalls the bank until a fill frees a way.
   * - a hit and a fill in one bank in one cycle
     - The fill is written first and the hit is served one cycle later, not fresh. The
       data is the same for the hit whether it reads before or after a fill of its own
       sector.
   * - a request whose tag lookup falls in the cycle in which its sector's fill is
       written
     - It is returned once with the fill's data, either as a hit or as a waiter of the
       entry. Which of the two, and so whether it counts in HIT_COUNT, is free.
   * - a stalled bank
     - A bank stalls when a request misses, cannot join an entry and finds no free
       entry, or finds all four ways of its set with a miss outstanding and its line
       absent. Until then hits and requests that join an entry go on. The stalled bank
       takes no request from its queues until a fill frees an entry or a way.
       Requests already queued wait, hits included. Fills and replays go on. Lane
       *i*'s ready falls once its input register holds a request for that bank with no
       lane *i* credit left and another request has been taken behind it. The other
       lane runs on until the same holds for it.
   * - a fill whose epoch differs from the current one, or whose entry is not waiting
     - Dropped.
   * - a fresh hit and a replay at one station in one cycle
     - The fresh hit takes its reserved slot and the replay waits at the station. It
       leaves in an unreserved slot that its station owns. After 16 cycles of waiting,
       the lane's ready falls in alternate cycles until it has left.
   * - two waves of one lane awake in one cycle
     - One returns in this cycle, chosen round-robin. The other follows.
   * - a return and a credit pulse in one cycle
     - Both count, so the number of credits held does not change.
   * - a write to HIT_COUNT or MISS_COUNT in a cycle with an increment
     - Free whether that cycle's increment is kept.
   * - a CTRL.INVALIDATE write during traffic
     - Ready falls on both lanes. Requests taken before are returned with data from
       before the invalidation. Ready rises after it, and the first request to any
       sector then misses.
   * - BIST requested during traffic
     - Ready falls. The requests already taken are returned and their fills received,
       and BIST starts 16 cycles after both lanes are idle and no fill is owed, so no
       request, L2 read or fill is cut. Credits are kept. An invalidation waiting at
       the same time completes or is ended by the start of BIST, and CTRL reads 0
       after BIST in both cases. HIT_COUNT and MISS_COUNT keep their values. After BIST
       the core initializes and ready rises.
   * - the BIST request falls during the wait
     - The wait ends, ready rises, BIST does not run and the BIST results are
       unchanged.
   * - ``rst_n`` during BIST
     - BIST stops and its results are cleared. If the BIST request is still set, BIST
       starts again after the release.

Resets
======

Each reset is given alone below. ``clk`` must run while ``rst_n`` or ``cold_rst_n`` is
low, and ``hclk`` while ``hresetn`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - at the ports while asserted
     - first access after it ends
   * - ``rst_n``
     - It must be low for at least four ``clk`` cycles, and it may be asserted at any
       time. With ``rst_n`` falling between ``clk`` edges 0 and 1, ``req*_ready`` is
       low from edge 3, and requests can be taken at edges 1 to 3. For a fall too
       close to edge 1 for the reset synchronizer to take it there, both are one edge
       later. ``ret*_valid`` and ``l2_req_valid`` are low from the fifth ``clk`` edge
       after the fall at the latest. Returns can still leave until ``ret*_valid``
       falls, and the filter unit, reset by the same ``rst_n``, discards them. Every
       other outstanding request, including those taken at edges 1 to 3, is flushed
       and never returned. Credit pulses are ignored, and fills are dropped but
       counted (section L2). ID and STATUS reads answer OKAY, STATUS reading 0x1, and
       the other register accesses answer ERROR. The TAP works, and BIST results
       read 0.
     - The epoch has flipped, all sectors are invalid, the lanes hold 8 credits and
       the registers other than STATUS hold their reset values. The counts of fills
       owed are kept. Ready rises within 64 ``clk`` cycles after ``rst_n`` rises, or
       after the last fill owed for a read that carries the new epoch arrives,
       whichever is later. A request taken at the first edge with ready high is
       served as any other. Accesses to CTRL and the counters answer ERROR until
       then. Fills that arrive before ready rises are dropped.
   * - ``cold_rst_n``
     - It must be low for at least four ``clk`` cycles, and L2 drops every read that
       it owes while it is low. The core is reset exactly as by ``rst_n``, with the
       same edges at the ports, and in addition the counts of fills owed and the
       epoch are cleared.
     - As after ``rst_n``, with the epoch at 1 and FILLS_OWED at 0. Ready rises within
       64 ``clk`` cycles after ``cold_rst_n`` rises.
   * - ``hresetn``
     - ``hreadyout`` is high and ``hresp`` OKAY, and no transfer is taken. The
       requests, returns, L2 ports, registers and TAP run on unchanged. A core
       register access in progress completes in the core with its own address and
       data, or not at all, which of the two is free.
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken. A core
       register access waits until the acknowledge of any access from before the reset
       has cleared, and is then served normally.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset and the BIST request is clear. A BIST run stops
       early, and the core then initializes as after ``rst_n``, keeping the epoch, the
       credits and the counts of fills owed. A BIST request still waiting ends its wait
       and ready rises. With no BIST running, the requests, returns, L2 ports and
       registers run on unchanged.
     - The controller leaves Test-Logic-Reset on the first ``tck`` edge with ``tms``
       low, with IDCODE loaded. After a cut BIST run, ready rises within 64 ``clk``
       cycles after BIST stops, done and the fail flags read 0.
